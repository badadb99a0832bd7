# Tile after the clock tree: port budgets from the tree, then setup and hold repair

# Constraints again
# With the tree in place the port delays count from the registers' mean clock
# arrival, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains by clock leaf
# Slew and capacitance are repaired after global routing.
source $::env(SCAN_RESTITCH_TCL)
estimate_parasitics -placement

# Repair at SS and FF
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing ECO on the routed top: repair on extracted wires, then route again what changed

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use $::env(ECO_DONT_USE)

# Hold at the inputs
# The constraints count the port budgets from the mean clock arrival at the
# registers that this level sees, the top's own. Over every flop of the block,
# the tiles' included, the mean lies earlier: at FF the cluster inputs have
# less hold in flat timing (scripts/flat_timing.tcl) than here. The
# inputs' minimum delay is therefore taken ECO_INPUT_HOLD_MARGIN (ps) earlier
# for this repair, so that their hold is met under either mean.
if {[info exists ::env(ECO_INPUT_HOLD_MARGIN)] && $::env(ECO_INPUT_HOLD_MARGIN) ne ""} {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min [expr {-$::env(ECO_INPUT_HOLD_MARGIN)}] [all_inputs -no_clocks]
    utl::info FLW 952 "ECO: inputs' hold timed $::env(ECO_INPUT_HOLD_MARGIN) ps early, from [lrange $outside 2 end]"
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells as they stand
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold buffers that hold no longer needs
# The repair after the clock tree pads ends that miss hold at that moment,
# and the sizing and wires that follow leave some of those buffers with more
# hold in hand than their own delay. A buffer goes when the hold slack
# through it, less its own delay, stays ECO_HOLD_KEEP ps or more, taken one
# at a time so that each sees the ones before it. The repair below puts back
# what the wires ask for after all. The nets on both sides are routed again.
remove_fillers
global_route -start_incremental
set removed_nets {}
set removed 0
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp {^hold\d+$} $name]} {
        continue
    }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay < $::env(ECO_HOLD_KEEP)} {
        continue
    }
    set inst [$block findInst $name]
    set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    remove_buffers [get_cells $name]
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_nets {*}$nets
        incr removed
    }
}
utl::info FLW 953 "ECO: $removed hold buffers taken out"

# Repair
# Setup keeps ECO_SETUP_MARGIN ps in hand, since the final extraction read
# up to 16 ps less setup than this repair's wires. Unchanged cells are
# locked while the new ones are legalized, so that only new and resized
# cells move.
repair_design
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $removed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
# Nets that the router's last report names are routed again as well
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
    set report [open $::env(ECO_DRC_REPORT)]
    foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
        if {[string match net:* $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $name $net
        }
    }
    close $report
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 951 "ECO: [dict size $touched] nets to route again"

# Route again, then fill
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
set fillers {}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match FILLER* $name]} {
            lappend fillers $name
            lappend physical $name
        } elseif {[string match TAPCELL* $name] || [string match DECAP* $name]} {
            lappend physical $name
        }
    }
}
filler_placement $fillers
global_connect
check_placement

# Timing on the new wires, estimated
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Saved apart from the flow's results
write_db $::env(ECO_DIR)/abelia_sc_eco.odb
write_def $::env(ECO_DIR)/abelia_sc_eco.def
write_verilog -remove_cells $physical $::env(ECO_DIR)/abelia_sc_eco.v

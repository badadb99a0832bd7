# Abstract and timing model of the routed tile, one corner a session

set corner $::env(VIEW_CORNER)
set libs(slow) $::env(SLOW_LIBS)
set libs(fast) $::env(FAST_LIBS)
set libs(typical) $::env(TYPICAL_LIBS)
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(TILE_FINAL)

# Constraints as after the tree, with the clock propagated, so that every
# arc of the model holds the tile's own insertion delay.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TILE_SPEF)

# The model counts the clock from the tile's pin, with no source latency.
set_clock_latency -source 0 [all_clocks]
set view $::env(TILE_VIEWS)/road_tile_$corner.lib
write_timing_model -library_name road_tile_$corner $view

# Chain-input budget
# The model's hold constraint on a chain input is what the tile's own
# registers need, which is less than the budget that the tile is signed off
# with. Raising it to the budget after the mean clock insertion makes the top
# hold what it drives into a tile's chain inputs to the same budget.
set sdc_text [read [open $::env(TILE_SDC)]]
if {![regexp -line {^set chain_input_min ([0-9.]+)$} $sdc_text -> chain_input_min]} {
    error "no 'set chain_input_min' in $::env(TILE_SDC)"
}
set insertion [mean_clock_arrival clk]
puts "mean clock insertion $insertion ps, chain-input budget $chain_input_min ps"
puts [exec python3 [file dirname [info script]]/view_budget.py $view [expr {$insertion + $chain_input_min}]]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/road_tile.lef
}

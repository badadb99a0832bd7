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
write_timing_model -library_name road_tile_$corner $::env(TILE_VIEWS)/road_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/road_tile.lef
}

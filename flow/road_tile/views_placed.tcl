# Abstract and timing model of the placed tile, one corner a session
#
# These views let the top be synthesized and placed before the tile is
# routed. The clock is ideal and the wires are estimated from placement, so
# the tile's own insertion delay is missing from every arc.

set corner $::env(VIEW_CORNER)
set libs(slow) $::env(SLOW_LIBS)
set libs(fast) $::env(FAST_LIBS)
set libs(typical) $::env(TYPICAL_LIBS)
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(TILE_PLACED)
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name road_tile_$corner $::env(TILE_VIEWS)/road_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/road_tile.lef
}

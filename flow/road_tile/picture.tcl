# Picture of the tile, placed or routed (PICTURE_DEF, default the placed DEF)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
if {[info exists ::env(PICTURE_DEF)]} {
    read_def $::env(PICTURE_DEF)
} else {
    read_def $::env(TILE_PLACED_DEF)
}
save_image -resolution 0.05 $::env(TILE_PICTURE)

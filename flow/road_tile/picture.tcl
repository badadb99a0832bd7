# Picture of the placed tile

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(TILE_PLACED_DEF)
save_image -resolution 0.05 $::env(TILE_PICTURE)

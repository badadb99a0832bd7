# Picture of the placed top: macros, cells and pins
#
# Display settings do not reach an offscreen picture, so the session's copy
# drops the supply wiring and the tap cells, which would cover the cells.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PLACED_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution 0.25 $::env(TOP_PICTURE)

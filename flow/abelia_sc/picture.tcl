# Picture of the top: macros, cells, pins and, once routed, the signal wires
#
# Display settings do not reach an offscreen picture, so the session's copy
# drops the supply wiring, the mesh's pins and the tap cells, which would
# cover the cells and the signal wires.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution 0.25 $::env(PICTURE)

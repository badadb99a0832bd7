# Picture of the ECO on the top: the macros, the cells that the ECO added and
# the wires that it routed again, with everything else taken away

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set keep_cells {}
foreach line [split [read [open $::env(PICTURE_CELLS)]] \n] {
    if {[llength $line]} {
        dict set keep_cells [lindex $line 0] 1
    }
}
set keep_nets {}
foreach line [split [read [open $::env(PICTURE_NETS)]] \n] {
    if {[llength $line]} {
        dict set keep_nets [lindex $line 0] 1
    }
}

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
    } elseif {![dict exists $keep_nets [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep_cells [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution 0.25 $::env(PICTURE)

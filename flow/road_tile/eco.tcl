# Timing ECO on the routed tile: repair at SS and FF on extracted wires, then reroute what moved

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use $::env(ECO_DONT_USE)

report_worst_slack -max
report_worst_slack -min

# Physical cells
set fillers {}
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            lappend fillers $name
        } elseif {[string match TAPCELL* $name]} {
            lappend taps $name
        }
    }
}

# The layout is changed only where setup or hold fails. Repair also pads ends
# that meet hold narrowly, the chain outputs among them, unless the hold margin
# is below zero. The margin is therefore just under zero.
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    utl::info FLW 920 "ECO: setup and hold are met, the routed tile is kept as it is"
} else {
    # Cells as they stand
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair
    remove_fillers
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin -0.1
    detailed_placement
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
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 921 "ECO: [dict size $touched] nets to route again"

    # Route again
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
    filler_placement $fillers
    global_connect
    check_placement
}

# Saved apart from the flow's results
write_db $::env(ECO_DIR)/road_tile_eco.odb
write_def $::env(ECO_DIR)/road_tile_eco.def
write_verilog -remove_cells [concat $fillers $taps] $::env(ECO_DIR)/road_tile_eco.v

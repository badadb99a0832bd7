# Functional ECO on the routed top: splice the new cones, place, stitch, repair, route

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

set block [ord::get_db_block]
set db [ord::get_db]
report_worst_slack -max
report_worst_slack -min

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Edits
# The edits come from the comparison of the new synthesis with this database
# (scripts/eco_patch.py). Nets on the pins of removed cells lose their wires.
set added {}
set new_flops {}
set touched {}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_cell {kind name master pins} {
    global block db added new_flops
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "ECO: cannot create $name ($master)"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
    lappend added $inst
    if {$kind eq "flop"} {
        lappend new_flops $inst
    }
    # Synthesis gives a new clock gate its smallest size, and the tree builder
    # is not run again to buffer the gated clock, so the gate itself drives
    # its registers.
    if {$kind eq "gate"} {
        $inst swapMaster [$db findMaster $::env(ECO_GATE_MASTER)]
    }
}

proc eco_connect {name pin net} {
    global block touched
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [$block findNet $net]
    dict set touched $net 1
}

proc eco_remove {name} {
    global block touched
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# Nets that carry the same signal as a net of the edits, to pick from by place
set alternatives {}
proc eco_alternatives {net candidates} {
    global alternatives
    dict set alternatives $net $candidates
}

source $::env(ECO_EDITS)
utl::info FLW 972 "ECO: [llength $added] cells added, [llength $new_flops] of them flops"

# Places of the new cells
# Each new cell starts at the mean of the cells that it connects to, clock
# and scan nets aside, and cells that only reach other new cells follow
# them over a few rounds. The legalizer then moves only the new cells.
set clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict set clock_nets [$net getName] 1
    }
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

proc place_new {} {
    global added before clock_nets
    set placed {}
    foreach round {1 2 3 4 5 6} {
        foreach inst $added {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set weight 1
                if {[dict exists $clock_nets [$net getName]]} {
                    # A new clock gate sits by the tree buffer that drives it,
                    # and its registers gather round it.
                    if {[string match eco_net_* [$net getName]]} {
                        set weight 4
                    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
                            [string match ICG* [[$inst getMaster] getName]]} {
                        set place [driver_location $net]
                        incr sum_x [expr {16 * [lindex $place 0]}]
                        incr sum_y [expr {16 * [lindex $place 1]}]
                        incr count 16
                        continue
                    } else {
                        continue
                    }
                }
                if {[llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    set name [$cell getName]
                    if {![dict exists $before $name] && ![dict exists $placed $name]} {
                        continue
                    }
                    set location [$cell getLocation]
                    incr sum_x [expr {$weight * [lindex $location 0]}]
                    incr sum_y [expr {$weight * [lindex $location 1]}]
                    incr count $weight
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    incr sum_x [$box xMin]
                    incr sum_y [$box yMin]
                    incr count
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
    foreach inst $added {
        if {![dict exists $placed [$inst getName]]} {
            utl::error FLW 973 "ECO: no place for [$inst getName]"
        }
    }
}

# Where an input's signal is on several nets of the database (a register's
# output and the buffers of its tree, say), the cell takes the one whose
# driver is nearest, and the cells are placed again.
proc pick_nearest {} {
    global added alternatives block
    set moved 0
    foreach inst $added {
        set location [$inst getLocation]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $alternatives [$net getName]]} {
                continue
            }
            set best {}
            foreach name [dict get $alternatives [$net getName]] {
                set candidate [$block findNet $name]
                set place [driver_location $candidate]
                if {$place eq ""} {
                    continue
                }
                set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $candidate]
                }
            }
            set candidate [lindex $best 1]
            if {$candidate ne "" && $candidate ne $net} {
                $iterm disconnect
                $iterm connect $candidate
                foreach name [dict get $alternatives [$net getName]] {
                    dict set alternatives $name [dict get $alternatives [$net getName]]
                }
                incr moved
            }
        }
    }
    return $moved
}
place_new
foreach round {1 2} {
    set moved [pick_nearest]
    utl::info FLW 979 "ECO: $moved inputs moved to a nearer net of the same signal"
    place_new
}

proc legalize_new {} {
    global block before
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
}
legalize_new

# Scan
# The top's own chains are 32 to 39, and the scan check plans them as equal
# shares of the top's flops. Each new flop therefore goes into a chain of its
# own, in front of that chain's flop nearest to it, so that every chain grows
# by one.
proc next_flop {net} {
    set found {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master] && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc chain_flops {chain} {
    global block
    set flops {}
    set next [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        lappend flops $flop
        set next [next_flop [[$flop findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        utl::error FLW 978 "ECO: chain $chain forks after [llength $flops] flops"
    }
    return $flops
}
set chains {}
foreach chain {32 33 34 35 36 37 38 39} {
    dict set chains $chain [chain_flops $chain]
    utl::info FLW 974 "ECO: chain $chain holds [llength [dict get $chains $chain]] flops"
}
set pairs {}
foreach flop $new_flops {
    set location [$flop getLocation]
    dict for {chain flops} $chains {
        set best {}
        foreach other $flops {
            set other_location [$other getLocation]
            set distance [expr {abs([lindex $location 0] - [lindex $other_location 0]) + \
                abs([lindex $location 1] - [lindex $other_location 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other]
            }
        }
        lappend pairs [list [lindex $best 0] $flop $chain [lindex $best 1]]
    }
}
set used_chains {}
set stitched {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance flop chain next
    if {[dict exists $used_chains $chain] || [dict exists $stitched [$flop getName]]} {
        continue
    }
    set input [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $input
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set touched [$input getName] 1
    dict set used_chains $chain 1
    dict set stitched [$flop getName] 1
    utl::info FLW 975 "ECO: [$flop getName] in chain $chain ahead of [$next getName], [expr {$distance / 1000.0}] um away"
}
if {[dict size $stitched] != [llength $new_flops]} {
    utl::error FLW 976 "ECO: [dict size $stitched] of [llength $new_flops] new flops stitched"
}

write_db $::env(ECO_DIR)/abelia_sc_strip_mask_placed.odb

# Repair
# Only the new cells and the nets that the edits made or changed may be sized
# or buffered: every other cell and net is kept as it is for the repair. The
# old nets keep their extracted wires, and the new ones have none until the
# final extraction, so setup keeps ECO_SETUP_MARGIN ps in hand.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $clock_nets [$net getName]]} {
            dict set touched [$net getName] 1
        }
    }
}
report_worst_slack -max
report_worst_slack -min
set kept_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lappend kept_cells [$inst getName]
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![string match eco_net_* [$net getName]]} {
        lappend kept_nets [$net getName]
    }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
repair_design
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch [get_cells $kept_cells]
unset_dont_touch [get_nets $kept_nets]
legalize_new
report_worst_slack -max
report_worst_slack -min

# Nets whose pins changed or moved lose their wires
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
set listing [open $::env(ECO_DIR)/unrouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing $name
    incr rerouted
}
close $listing
utl::info FLW 977 "ECO: $rerouted nets to route again"

# Route again, then fill
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
set fillers {}
set physical {}
foreach lib [$db getLibs] {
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

# Cells that the stage added, for the report and the picture
set listing [open $::env(ECO_DIR)/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $physical [[$inst getMaster] getName]] < 0} {
        puts $listing "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $listing

write_db $::env(ECO_DIR)/abelia_sc_strip_mask.odb
write_def $::env(ECO_DIR)/abelia_sc_strip_mask.def
write_verilog -remove_cells $physical $::env(ECO_DIR)/abelia_sc_strip_mask.v

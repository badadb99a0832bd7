# Floorplan and scan targets of a placed level, read from its DEF.
#
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
#   env LEVEL   road_tile or abelia_sc
#   env DEF     placed DEF of that level
#   env LEFS    technology LEF first, then cell and macro LEFs (space separated)
#   env CONFIG  the level's flow config.mk (settings are checked too)
# Every failed item prints FAIL and the script exits 1; a missing input is a failure.

set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "FLOORPLAN CHECK FAIL ($failures items)"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS"
    exit 0
}

foreach name {LEVEL DEF LEFS CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict "input $name" 0 "environment variable not set"
        finish
    }
}
set level $::env(LEVEL)
foreach path [concat [list $::env(DEF) $::env(CONFIG)] $::env(LEFS)] {
    if {![file readable $path]} {
        verdict "input" 0 "cannot read $path"
        finish
    }
}

# Load
set first 1
foreach lef $::env(LEFS) {
    if {$first} {
        read_lef -tech $lef
        set first 0
    } else {
        read_lef -library $lef
    }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Settings of the flow
set config [read [open $::env(CONFIG)]]
proc setting {config name} {
    if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
        return $value
    }
    return ""
}

# Cells
set std_area 0.0
set flops 0
set scan_flops 0
set plain_flops {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
        continue
    }
    set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential] && ![string match "ICG*" $name]} {
        incr flops
        if {[string match "SDF*" $name]} {
            incr scan_flops
        } else {
            lappend plain_flops "[$inst getName] ($name)"
        }
    }
}
verdict "placed" [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict "scan flops" [expr {$flops > 0 && $scan_flops == $flops}] \
    "$scan_flops of $flops flops are scan flops [lrange $plain_flops 0 4]"

# Chains: every scan input comes from a port or a flop, never a tie
set tied {}
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        lappend tied "[$inst getName]:open"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            lappend tied [$inst getName]
        }
    }
}
verdict "chains stitched" [expr {$scan_flops > 0 && [llength $tied] == 0}] \
    "[llength $tied] of $scan_flops scan inputs tied or open [lrange $tied 0 3]"
set undriven {}
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driven 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
                set driven 1
            }
        }
    }
    if {!$driven} {
        lappend undriven [$bterm getName]
    }
}
verdict "scan outputs driven" [expr {[llength $undriven] == 0}] "[llength $undriven] undriven [lrange $undriven 0 3]"

# Pins by edge
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc pin_edge {bterm die} {
    set box [pin_box $bterm]
    if {$box eq ""} {
        return none
    }
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}
proc pins_on {block die pattern edge} {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set side [pin_edge $bterm $die]
        if {$side ne $edge} {
            lappend wrong "[$bterm getName]:$side"
        }
    }
    return [list $count $wrong]
}
proc check_side {block die pattern edge} {
    lassign [pins_on $block $die $pattern $edge] count wrong
    verdict "pins $pattern on $edge" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

set top_layer [setting $config MAX_ROUTING_LAYER]

if {$level eq "road_tile"} {
    # Outline and utilization
    set aspect [expr {$die_height / $die_width}]
    verdict "aspect" [expr {abs($aspect - 2.5) <= 0.125}] \
        [format "%.1f x %.1f um, height/width %.2f (2.5 wanted)" $die_width $die_height $aspect]
    set utilization [expr {100.0 * $std_area / $core_area}]
    verdict "utilization" [expr {$utilization >= 54.0 && $utilization <= 66.0}] \
        [format "%.1f%% of the core (58%% at the floorplan, repair may add)" $utilization]
    verdict "routing layers" [expr {$top_layer eq "M5"}] "MAX_ROUTING_LAYER = $top_layer (M5 wanted)"

    # Chain pins on the long edges, control on the north edge
    foreach pattern {sat_in_* res_in_*} {
        check_side $block $die $pattern west
    }
    foreach pattern {sat_out_* res_out_*} {
        check_side $block $die $pattern east
    }
    foreach pattern {clk rst_n scan_*} {
        check_side $block $die $pattern north
    }
    set clk_box [pin_box [$block findBTerm clk]]
    if {$clk_box ne ""} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set clk_x [expr {([lindex $clk_box 0] + [lindex $clk_box 2]) / 2.0}]
        set offset [expr {abs($clk_x - $middle) / $dbu}]
        verdict "clk at north middle" [expr {$offset <= 0.1 * $die_width}] [format "%.2f um from the middle" $offset]
    } else {
        verdict "clk at north middle" 0 "clk has no pin shape"
    }

    # Lanes in order along the west edge, mirrored on the east edge
    foreach side {in out} {
        set heights {}
        for {set lane 0} {$lane < 8} {incr lane} {
            set low [expr {35 * $lane}]
            set box [pin_box [$block findBTerm "sat_${side}_data\[$low\]"]]
            if {$box eq ""} {
                lappend heights none
            } else {
                lappend heights [lindex $box 1]
            }
        }
        set ordered [expr {[lsearch $heights none] < 0}]
        if {$ordered} {
            set rising [expr {[lindex $heights 1] > [lindex $heights 0]}]
            for {set lane 1} {$lane < 8} {incr lane} {
                set step [expr {[lindex $heights $lane] - [lindex $heights [expr {$lane - 1}]]}]
                if {($rising && $step <= 0) || (!$rising && $step >= 0)} {
                    set ordered 0
                }
            }
        }
        verdict "sat_${side} lanes in order" $ordered "heights of each lane's bit 0: $heights"
        set lane_heights($side) $heights
    }
    set mirrored 1
    for {set lane 0} {$lane < 8} {incr lane} {
        set a [lindex $lane_heights(in) $lane]
        set b [lindex $lane_heights(out) $lane]
        if {$a eq "none" || $b eq "none" || abs($a - $b) > 2 * $dbu} {
            set mirrored 0
        }
    }
    verdict "east pins mirror west" $mirrored "lane heights within 2 um"

    # Power pins on M5
    set power_ok 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "POWER"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M5"} {
                        set power_ok 1
                    }
                }
            }
        }
    }
    verdict "power pins on M5" $power_ok "the M5 straps are the supply pins"
} elseif {$level eq "abelia_sc"} {
    verdict "routing layers" [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER = $top_layer (M7 wanted)"

    # Tiles in two rows
    set tiles {}
    for {set index 0} {$index < 16} {incr index} {
        set inst [$block findInst [format "u_tile_%02d" $index]]
        if {$inst eq "NULL" || $inst eq ""} {
            verdict "tile $index" 0 "instance not found"
            continue
        }
        lappend tiles $index
        set box [$inst getBBox]
        set tile_box($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set tile_orient($index) [$inst getOrient]
    }
    if {[llength $tiles] == 16} {
        set rows_ok 1
        set detail {}
        for {set index 0} {$index < 16} {incr index} {
            set wanted [expr {$index < 8 ? "R0" : "R180"}]
            if {$tile_orient($index) ne $wanted} {
                set rows_ok 0
                lappend detail "tile $index $tile_orient($index)"
            }
        }
        verdict "tile orientation" $rows_ok "south row R0, north row R180 $detail"

        # Order: south row west to east, north row east to west, tile 8 above tile 7
        set order_ok 1
        set widest 0.0
        for {set index 1} {$index < 16} {incr index} {
            if {$index == 8} {
                continue
            }
            set previous [expr {$index - 1}]
            lassign $tile_box($previous) px0 py0 px1 py1
            lassign $tile_box($index) x0 y0 x1 y1
            if {$index < 8} {
                set gap [expr {double($x0 - $px1) / $dbu}]
            } else {
                set gap [expr {double($px0 - $x1) / $dbu}]
            }
            if {$gap < 0 || $gap > 12.0} {
                set order_ok 0
            }
            if {$gap > $widest} {
                set widest $gap
            }
            if {$py0 != $y0} {
                set order_ok 0
            }
        }
        verdict "tile rows and channels" $order_ok [format "widest channel %.2f um (12 at most)" $widest]
        set central [expr {double([lindex $tile_box(8) 1] - [lindex $tile_box(7) 3]) / $dbu}]
        verdict "central channel" [expr {$central >= 0 && $central <= 12.0}] [format "%.2f um between the rows" $central]
        set west_tile [expr {[lindex $tile_box(0) 0]}]
    } else {
        set west_tile [$die xMax]
    }

    # SRAM column west of the tiles, pins facing the logic
    set srams 0
    set column_ok 1
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
            continue
        }
        incr srams
        set box [$inst getBBox]
        if {[$box xMax] > $west_tile || [$inst getOrient] ni {MY R180}} {
            set column_ok 0
        }
    }
    verdict "SRAM column" [expr {$srams == 8 && $column_ok}] "$srams SRAMs, west of tile 0, mirrored so the pins face east"

    # Ports
    check_side $block $die cl_* south
    check_side $block $die sc_* north
    check_side $block $die clk south
    set clk_box [pin_box [$block findBTerm clk]]
    if {$clk_box ne "" && [llength $tiles] == 16} {
        set rows_middle [expr {([lindex $tile_box(0) 0] + [lindex $tile_box(7) 2]) / 2.0}]
        set clk_x [expr {([lindex $clk_box 0] + [lindex $clk_box 2]) / 2.0}]
        set offset [expr {abs($clk_x - $rows_middle) / $dbu}]
        verdict "clk under the rows' middle" [expr {$offset <= 12.0}] [format "%.2f um from the middle of the tile rows" $offset]
    } else {
        verdict "clk under the rows' middle" 0 "clk pin or tiles missing"
    }

    # Keep-outs around the macros
    set blockages [llength [$block getBlockages]]
    set halos 0
    foreach inst $macros {
        if {[$inst getHalo] ne "NULL" && [$inst getHalo] ne ""} {
            incr halos
        }
    }
    verdict "keep-outs" [expr {$blockages > 0 || $halos == [llength $macros]}] \
        "$blockages placement blockages, $halos of [llength $macros] macros with halos"
} else {
    verdict "level" 0 "unknown level $level"
}

finish

# Top after the clock tree: SRAM clocks onto the register tree, constraints again, repair

set block [ord::get_db_block]

# SRAM clocks
# Each SRAM's two clock pins (25 fF each) get a buffer of their own beside
# them, on a net of the register tree whose clock comes through buffers
# alone from the tap, so no clock gate stands between the SRAM and the
# clock. The SRAM asks its inputs to hold for 50 ps after its clock, while
# its drivers switch about 25 ps after theirs at FF, so the SRAM clocks
# TOP_SRAM_CLOCK_LEAD levels of the tree ahead of the leaf buffers, at about
# 22 ps a level at FF and 33 at SS. Its read paths gain what its input paths
# lose. The buffer hangs above the leaf buffer nearest the SRAM, and its
# wire slows the registers below that net. On the release build's placement
# all eight SRAMs share one such net, and the top's mean clock arrival came
# 13 ps later at FF. A branch of their own from the trunk, with its buffers
# and 300 um of wire, clocked them 30 ps after the registers at FF.
proc ungated {net} {
    while {[$net getName] ne "clock_logic"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    set net [[$leaf findITerm A] getNet]
    if {![ungated $net]} {
        continue
    }
    for {set level 0} {$level < $::env(TOP_SRAM_CLOCK_LEAD) && [$net getName] ne "clock_logic"} {incr level} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[$net getName] ne "clock_logic"} {
        dict set taps [$leaf getName] [concat $net [$leaf getLocation]]
    }
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set pins [list [$inst findITerm wclk] [$inst findITerm rclk]]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach {name tap} $taps {
        lassign $tap net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $name
        }
    }
    set tap_net [lindex [dict get $taps $best] 0]
    set base [string map {. _} [$inst getName]]
    set net [odb::dbNet_create $block ${base}_clock]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
    $buffer setLocation [expr {$pin_x + round(0.5 * $dbu)}] [expr {$pin_y - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
        incr joined
    }
    utl::info FLW 938 "[$inst getName] clocked from [$tap_net getName], above $best [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
utl::info FLW 934 "$joined SRAM clock pins joined to the register tree, $::env(TOP_SRAM_CLOCK_LEAD) levels above the leaves"

detailed_placement

# Constraints again
# With the tree in place the port delays count from the registers' mean clock
# arrival, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Scan chains by clock leaf
# Slew and capacitance are repaired again after global routing. Repaired here
# as well, the top took some 2,900 more buffers than release 1.0.
source $::env(SCAN_RESTITCH_TCL)
estimate_parasitics -placement

# Delay cells for hold
# The platform bars every *xp* cell, the kit's HB delay cells among them.
# With buffers alone, 55 ps of hold at an SRAM input takes four or five
# cells, so hold repair may use the RVT delay cells. The tile keeps them
# barred: there, repair made its chain output buffers into delay cells, and
# their weak drive had the top buffer some 2,000 tile-to-tile nets.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Repair at SS and FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

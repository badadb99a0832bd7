# Supply bumps over the top, as sign-off's power sources
#
# The top's supplies come from a flip-chip bump array over the block: a
# square grid at TOP_BUMP_PITCH, with VDD and VSS alternating in a
# checkerboard, so each rail's bumps form a staggered array. The array is
# lined up with the SRAM column, which draws most of the current: a column of
# bumps runs down the channel between the two SRAM stacks, and a row crosses
# the lowest SRAMs. A bump's pad
# (TOP_BUMP_PAD wide) lands on every M9 strap of its rail that it covers, so
# each such strap counts three points under the pad, at the bump's height and
# 6 um to either side. The lines written to BUMP_SOURCES are the [power]
# sources of signoff/abelia_sc.toml.

if {[info exists ::env(BUMP_DB)]} {
    read_db $::env(BUMP_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(BUMP_DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
set pad_points {-6.0 0.0 6.0}

# Strap middles on M9
proc straps {net dbu} {
    set middles {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend middles [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
    }
    return [lsort -real -unique $middles]
}

# Straps under a pad, or the nearest one where the pad covers none
proc covered {values target half} {
    set under {}
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) <= $half} {
            lappend under $value
        }
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    if {[llength $under] == 0} {
        set under [list $best]
    }
    return $under
}

set straps(VDD) [straps [$block findNet VDD] $dbu]
set straps(VSS) [straps [$block findNet VSS] $dbu]

# Array origin at the SRAMs' mean x and lowest middle
set sram_x {}
set sram_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set box [$inst getBBox]
        lappend sram_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend sram_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
}
set x0 [expr {[tcl::mathop::+ {*}$sram_x] / [llength $sram_x]}]
set y0 [tcl::mathfunc::min {*}$sram_y]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set columns [expr {int(($width - $x0 - $pad / 2.0) / $pitch) + 1}]
set rows [expr {int(($height - $y0 - $pad / 2.0) / $pitch) + 1}]

set points(VDD) {}
set points(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set count($net) [expr {[info exists count($net)] ? $count($net) + 1 : 1}]
        foreach x [covered $straps($net) [expr {$x0 + $column * $pitch}] [expr {$pad / 2.0}]] {
            foreach offset $pad_points {
                lappend points($net) [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
}

set file [open $::env(BUMP_SOURCES) w]
foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join $points($net) {, }]\]"
}
close $file
utl::info FLW 961 [format "bumps: %d by %d at %.1f um, %d VDD and %d VSS, %d and %d points" $columns $rows $pitch \
    $count(VDD) $count(VSS) [llength $points(VDD)] [llength $points(VSS)]]

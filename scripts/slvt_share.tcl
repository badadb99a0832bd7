# Share of SLVT cells in each partition, counted from its final netlist.
#
# Usage: tclsh scripts/slvt_share.tcl [LEVEL NETLIST ...]
# Without arguments both levels' final netlists, as sign-off exports them, are read.
# Tap, fill and decap cells are left out of the count, and so are macros.

set limit 32.0

set levels $argv
if {[llength $levels] == 0} {
    set levels {
        road_tile build/signoff/road_tile/layout/final.v
        abelia_sc build/signoff/abelia_sc/layout/final.v
    }
}
if {[llength $levels] % 2 != 0} {
    puts "SLVT CHECK FAIL: arguments must be pairs of level and netlist"
    exit 1
}

set failures 0
set keywords {module endmodule input output inout wire assign reg supply0 supply1}
puts [format "%-10s %7s %7s %7s %7s %9s %7s %8s" level cells SLVT LVT RVT "SLVT %" physical macros]

foreach {level netlist} $levels {
    if {![file readable $netlist]} {
        puts "FAIL $level: cannot read $netlist"
        incr failures
        continue
    }
    set text [read [open $netlist]]

    # Instances
    # A written netlist starts every instance on a line of its own, with the
    # master, the instance name and the opening bracket of its pin list.
    array unset count
    foreach vt {SL L R} {
        set count($vt) 0
    }
    set physical 0
    set macros 0
    set slvt_flops 0
    set others {}
    foreach line [split $text \n] {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
            continue
        }
        if {$master in $keywords} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr physical
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
            incr count($vt)
            if {$vt eq "SL" && [regexp {^(SDF|DFF|ICG)} $master]} {
                incr slvt_flops
            }
        } elseif {$master in {road_tile fakeregfile_64x64}} {
            incr macros
        } else {
            lappend others $master
        }
    }

    # Share
    set cells [expr {$count(SL) + $count(L) + $count(R)}]
    if {$cells == 0} {
        puts "FAIL $level: no standard cells found in $netlist"
        incr failures
        continue
    }
    set share [expr {100.0 * $count(SL) / $cells}]
    puts [format "%-10s %7d %7d %7d %7d %8.1f%% %7d %8d" $level $cells $count(SL) $count(L) $count(R) $share $physical $macros]
    if {$slvt_flops > 0} {
        puts "note $level: $slvt_flops flops or clock gates are SLVT, which the leakage budget keeps to LVT and RVT"
    }
    if {[llength $others] > 0} {
        puts "FAIL $level: [llength $others] instances of unknown masters, such as [lrange [lsort -unique $others] 0 4]"
        incr failures
    } elseif {$share > $limit} {
        puts [format "FAIL %s: %.1f%% SLVT, above the %.0f%% limit" $level $share $limit]
        incr failures
    } else {
        puts [format "PASS %s: %.1f%% SLVT (%.0f%% at most)" $level $share $limit]
    }
}

if {$failures > 0} {
    puts "SLVT CHECK FAIL ($failures levels)"
    exit 1
}
puts "SLVT CHECK PASS"

# Scan chains ordered by clock leaf once the tree is built
#
# Each chain keeps its flops, its length and its ports. Its flops are grouped
# by the clock net at their CLK pin and each group is stitched in one run, so
# that most hops launch and capture on one leaf. Between leaves the timer
# credits only the common part of the tree, and derates on the rest cost a
# hop 20 ps or more of hold at the fast corner.
# The constraints must be read, with propagated clocks and parasitics, before
# this runs.

global arrival corner
set block [ord::get_db_block]

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Loads reached from a net through buffers
proc reached_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[reached_loads $next]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# Next flop of a chain, or the chain's end
proc next_in_chain {net} {
    set flops {}
    set ports {}
    foreach load [reached_loads $net] {
        if {[string match *dbBTerm $load]} {
            if {[string match scan_out* [$load getName]]} {
                lappend ports $load
            }
            continue
        }
        if {[[$load getMTerm] getName] eq "SI" && [scan_flop [$load getInst]]} {
            lappend flops [$load getInst]
        }
    }
    list $flops $ports
}

# Clock arrival of every flop at the fast corner
set arrivals [::clock_arrival::sinks clk]
set corner ""
foreach name [dict keys $arrivals] {
    if {[string match -nocase *fast* $name] || [string match -nocase *ff* $name]} {
        set corner $name
    }
}
if {$corner eq ""} {
    set corner [lindex [dict keys $arrivals] end]
}
if {$corner eq ""} {
    utl::error FLW 920 "no clock arrivals: read the constraints with the tree built first"
}
set arrival {}
dict for {pin time} [dict get $arrivals $corner] {
    dict set arrival [string map {\\ ""} [get_full_name [$pin instance]]] $time
}

proc arrival_of {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $::arrival $name]} {
        utl::error FLW 921 "no clock arrival at [$inst getName]"
    }
    dict get $::arrival $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 922 "[$inst getName] has no clock"
    }
    $net getName
}

# Hop figures: capture less launch arrival, and the wire's length
proc hop_figures {order} {
    set skews {}
    set shared 0
    set length 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 1} {$index < [llength $order]} {incr index} {
        set launch [lindex $order [expr {$index - 1}]]
        set capture [lindex $order $index]
        lappend skews [expr {[arrival_of $capture] - [arrival_of $launch]}]
        if {[clock_group $launch] eq [clock_group $capture]} {
            incr shared
        }
        lassign [centre $launch] x0 y0
        lassign [centre $capture] x1 y1
        set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    list $skews $shared $length
}

proc report_hops {label chains} {
    set skews {}
    set shared 0
    set length 0
    foreach order $chains {
        lassign [hop_figures $order] chain_skews chain_shared chain_length
        lappend skews {*}$chain_skews
        incr shared $chain_shared
        set length [expr {$length + $chain_length}]
    }
    set late 0
    set later 0
    foreach skew $skews {
        if {$skew > 0} {
            incr late
        }
        if {$skew > 10} {
            incr later
        }
    }
    utl::info FLW 923 [format "%s: %d hops, %d on one clock net; capture less launch clock %.1f to %.1f ps at %s, %d hops capture later, %d by more than 10 ps; %.0f um between flops" \
        $label [llength $skews] $shared [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $::corner $late $later $length]
}

# Chains as stitched
set chains {}
set heads {}
set tails {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set order {}
    set head ""
    while {1} {
        lassign [next_in_chain $net] flops ports
        if {$head eq "" && [llength $flops] + [llength $ports] == 0} {
            break
        }
        if {[llength $flops] + [llength $ports] != 1} {
            utl::error FLW 924 "chain from scan_in\[$port\]: [llength $flops] flops and [llength $ports] ports after [$net getName]"
        }
        if {[llength $ports] == 1} {
            break
        }
        set flop [lindex $flops 0]
        if {$head eq ""} {
            set head [[$flop findITerm SI] getNet]
        }
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $order] > 100000} {
            utl::error FLW 925 "chain from scan_in\[$port\] does not end"
        }
    }
    if {[llength $order] == 0} {
        continue
    }
    dict set chains $port $order
    dict set heads $port $head
    dict set tails $port $net
}
if {[dict size $chains] == 0} {
    utl::error FLW 926 "no scan chains found"
}
report_hops "stitched by location" [dict values $chains]

# New order of each chain
# Groups in turn, the nearest first, each walked by nearest neighbour
dict for {port order} $chains {
    set groups {}
    foreach flop $order {
        dict lappend groups [clock_group $flop] $flop
    }
    set left_groups [lsort -index 0 [lmap {net members} $groups {list $net $members}]]

    lassign [centre [lindex $order 0]] x y
    set new {}
    while {[llength $left_groups] > 0} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $left_groups]} {incr index} {
            foreach flop [lindex $left_groups $index 1] {
                lassign [centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
        set left [lindex $left_groups $best 1]
        set left_groups [lreplace $left_groups $best $best]
        while {[llength $left] > 0} {
            set pick 0
            set pick_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [centre [lindex $left $index]] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$pick_distance eq "" || $distance < $pick_distance} {
                    set pick $index
                    set pick_distance $distance
                }
            }
            set flop [lindex $left $pick]
            lappend new $flop
            lassign [centre $flop] x y
            set left [lreplace $left $pick $pick]
        }
    }
    dict set chains $port [list $order $new]
}

# Rewire
# Each SI takes the previous flop's QN net, and the chain's end moves to the
# new last flop. Buffers that fed only an old hop are removed.
set loose {}
dict for {port pair} $chains {
    lassign $pair order new
    set tail_net [dict get $tails $port]
    set tail_loads {}
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [llength [lindex [next_in_chain [[$inst findITerm Y] getNet]] 1]] == 1} {
                lappend tail_loads $iterm
            }
        }
    }
    if {[llength $tail_loads] != 1} {
        utl::error FLW 927 "chain from scan_in\[$port\]: [llength $tail_loads] paths to its scan_out"
    }

    set previous [dict get $heads $port]
    foreach flop $new {
        set si [$flop findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne "NULL"} {
            lappend loose [$old getName]
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set tail [lindex $tail_loads 0]
    $tail disconnect
    $tail connect $previous
}

set removed 0
while {[llength $loose] > 0} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend loose [$input getName]
    }
}

report_hops "ordered by clock leaf" [lmap pair [dict values $chains] {lindex $pair 1}]
utl::info FLW 928 "[dict size $chains] chains restitched, $removed buffers without loads removed"

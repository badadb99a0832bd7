# Flat timing of the top with each tile's own netlist and parasitics, one corner a session.
#
# Usage: FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl   (then FLAT_CORNER=fast)
# Only one corner's libraries are loaded, as sign-off does: with both in one
# session the timer links each cell to the slow library and takes the fast
# one's arcs only where the two agree.
# Inputs default to the layouts and parasitics that sign-off exports for
# each level under build/signoff. Each can be named in the environment:
#   TOP_NETLIST, TOP_SPEF_SLOW, TOP_SPEF_FAST, TILE_NETLIST, TILE_SPEF_SLOW, TILE_SPEF_FAST
# (TOP_SPEF or TILE_SPEF gives one file for both corners). FLAT_SPEF_SLOW,
# FLAT_SPEF_FAST or FLAT_SPEF name a joined file to read instead of joining
# the levels. FLAT_DIR is the work folder (default build/checks/flat_timing),
# which receives the joined SPEF and the per-instance report instances_SS.csv
# or instances_FF.csv.

set insertion_limit 595.0
set skew_limit 100.0
set tile_sdc constraints/road_tile.sdc
set tiles 16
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
        puts "FLAT TIMING FAIL ($failures items)"
        exit 1
    }
    puts "FLAT TIMING PASS"
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Corner
set corner [setting FLAT_CORNER ""]
if {$corner ni {slow fast}} {
    verdict corner 0 "FLAT_CORNER must be slow or fast, not '$corner'"
    finish
}
set corner_name [dict get {slow SS fast FF} $corner]

# Inputs
set top_netlist [setting TOP_NETLIST build/signoff/abelia_sc/layout/final.v]
set tile_netlist [setting TILE_NETLIST build/signoff/road_tile/layout/final.v]
set top_spef(slow) [setting TOP_SPEF_SLOW [setting TOP_SPEF build/signoff/abelia_sc/parasitics/SS.spef]]
set top_spef(fast) [setting TOP_SPEF_FAST [setting TOP_SPEF build/signoff/abelia_sc/parasitics/FF.spef]]
set tile_spef(slow) [setting TILE_SPEF_SLOW [setting TILE_SPEF build/signoff/road_tile/parasitics/SS.spef]]
set tile_spef(fast) [setting TILE_SPEF_FAST [setting TILE_SPEF build/signoff/road_tile/parasitics/FF.spef]]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set kit_libs [file join $platform lib NLDM]

set flat_spef [setting FLAT_SPEF_[string toupper $corner] [setting FLAT_SPEF ""]]
set work [setting FLAT_DIR build/checks/flat_timing]
file mkdir $work
set report $work/instances_$corner_name.csv
file delete $report

puts "corner: $corner_name"
puts "netlists: $top_netlist, $tile_netlist"
if {$flat_spef eq ""} {
    set inputs [list $top_spef($corner) $tile_spef($corner)]
} else {
    set inputs [list $flat_spef]
}
puts "parasitics: [join $inputs {, }]"
foreach path [list $top_netlist $tile_netlist {*}$inputs constraints/abelia_sc.sdc $tile_sdc] {
    if {![file readable $path]} {
        verdict input 0 "cannot read $path"
        finish
    }
}

# Libraries
# The same releases as the flow's, and the SRAM's typical view.
define_corners $corner
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libs $kit_libs/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$release
    }
}
lappend libs $kit_libs/fakeregfile_64x64.lib
foreach lib $libs {
    if {![file readable $lib]} {
        verdict libraries 0 "cannot read $lib"
        finish
    }
    read_liberty -corner $corner $lib
}

# Design
read_verilog $tile_netlist
read_verilog $top_netlist
link_design abelia_sc

set instances {}
for {set index 0} {$index < $tiles} {incr index} {
    set name [format u_tile_%02d $index]
    if {[llength [get_cells -quiet $name]] != 1} {
        verdict instances 0 "$name not found in $top_netlist"
        finish
    }
    lappend instances $name
}

# Parasitics
# The timer keeps one set of parasitics for each corner, and a second
# read_spef replaces the first, so the levels are joined into one file. A
# net at a tile pin gets the top's wires and the tile's in one section.
if {$flat_spef eq ""} {
    set flat_spef $work/$corner.spef
    if {[catch {exec python3 scripts/flat_spef.py $top_spef($corner) $tile_spef($corner) $flat_spef {*}$instances} message]} {
        verdict "parasitics at $corner_name" 0 "joining the levels failed: $message"
        finish
    }
    puts $message
}
read_spef -corner $corner $flat_spef

# Constraints
# The port budgets count from the mean clock arrival, which the constraints
# measure once they know that the tree is built. The role only picks the
# tile's insertion for the chain budgets on tile pins, which the constraints
# leave out where the tiles are netlists.
set ::clock_tree_built 1
set SIGNOFF_MODE func
set SIGNOFF_ROLE $corner
read_sdc constraints/abelia_sc.sdc
set_propagated_clock [all_clocks]

proc examples {items} {
    if {[llength $items] == 0} {
        return ""
    }
    set shown [join [lrange $items 0 9] ", "]
    if {[llength $items] > 10} {
        append shown ", ..."
    }
    return " ($shown)"
}

# Unannotated drivers
# The report lists the drivers that have no parasitics, and then those whose
# parasitics miss some of their loads, each followed by the loads.
with_output_to_variable annotation "report_parasitic_annotation -report_unannotated"
set listed {}
set list ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
        set list [expr {$partly eq "" ? "unannotated" : "partial"}]
        dict set listed $list $count
        set $list {}
    } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend $list $name
    }
}
if {[dict size $listed] != 2 || [llength $unannotated] != [dict get $listed unannotated]
        || [llength $partial] != [dict get $listed partial]} {
    verdict "parasitics at $corner_name" 0 "annotation report not understood"
    finish
}

# Each unannotated driver by kind
# Accepted are drivers of nothing (an unused input port, or an output left
# open) and tie cells. The last tile's chain outputs reach no top net, so
# their tile wires stay under the instance, where the timer does not look.
proc flat_net {pin} {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
    } else {
        set net [$pin net]
    }
    if {$net eq "NULL"} {
        return ""
    }
    $net highest_connected_net
}

set kinds {}
set rejected {}
set open_drivers {}
set wire_loads {}
foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend rejected "$name (not found)"
        continue
    }
    set net [flat_net $pin]
    set loads {}
    if {$net ne ""} {
        set loads [sta::net_load_pins $net]
    }
    lappend wire_loads {*}$loads
    if {[$pin is_top_level_port]} {
        set kind "unused input ports"
        set detail [regsub {\[\d+\]$} $name {}]
    } else {
        set cell [get_property [$pin instance] ref_name]
        set kind "open outputs"
        set detail "[regsub {_ASAP7_\w+$} $cell {}]/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
        if {[string match TIE* $cell]} {
            set kind "tie cells"
        } elseif {$net ne "" && $net ne [$pin net]} {
            set kind "tile outputs open at the top"
            set detail [lindex [split $name /] 0]
        }
    }
    if {[llength $loads] == 0} {
        lappend open_drivers $pin
    } elseif {$kind ne "tie cells"} {
        set kind "drivers with loads"
        set detail $name
        lappend rejected $name
    }
    dict incr kinds "$kind: $detail"
}
puts "unannotated drivers at $corner_name, by kind:"
dict for {kind count} $kinds {
    puts [format "  %6d  %s" $count $kind]
}
verdict "unannotated drivers at $corner_name" [expr {[llength $rejected] == 0}] \
    "[llength $unannotated] without parasitics, [llength $rejected] of no accepted kind[examples $rejected]"
verdict "partly annotated drivers at $corner_name" [expr {[llength $partial] == 0}] \
    "[llength $partial] drivers whose parasitics miss loads[examples $partial]"

# None on a timed path
# A missing wire delays only the paths that run along it to one of its
# loads, so those loads are searched. An open output can still sit inside a
# timed path, as a full adder's unused CON does, from which its SN arc starts.
# It has no wire, and its load of 0 fF is exact, so it is only counted.
proc paths_through {pins corner} {
    if {[llength $pins] == 0} {
        return {}
    }
    find_timing_paths -through $pins -corner $corner -path_delay min_max \
        -group_path_count 1000 -endpoint_path_count 1
}

set timed {}
foreach path [paths_through $wire_loads $corner] {
    lappend timed [format "%s to %s (%.1f ps)" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]]
}
set unwired [dict create]
foreach pin $open_drivers {
    dict set unwired $pin 0
}
foreach path [paths_through $open_drivers $corner] {
    foreach pin [[$path path] pins] {
        if {[dict exists $unwired $pin]} {
            dict set unwired $pin 1
        }
    }
}
set inside [dict keys [dict filter $unwired value 1]]
verdict "unannotated wires off timed paths at $corner_name" [expr {[llength $timed] == 0}] \
    "[llength $timed] timed paths along them[examples $timed]; [llength $inside] open outputs inside timed paths[examples [lmap pin $inside {get_full_name $pin}]]"

# Nets at the tile pins
# Every net between a tile pin and the top, the hops from one tile to the
# next among them, must carry the top's wires joined to the tile's.
set not_annotated [dict create]
foreach name [concat $unannotated $partial] {
    dict set not_annotated $name 1
}
set hops 0
set boundary 0
set open_pins 0
set bad_nets {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set net [flat_net $pin]
        if {$net eq ""} {
            incr open_pins
            continue
        }
        set net_name [get_full_name $net]
        if {[info exists seen($net_name)]} {
            continue
        }
        set seen($net_name) 1
        set drivers [sta::net_driver_pins $net]
        set loads [sta::net_load_pins $net]
        if {[llength $loads] == 0} {
            incr open_pins
            continue
        }
        set from [lsort -unique [lmap end $drivers {lindex [split [get_full_name $end] /] 0}]]
        set to [lsort -unique [lmap end $loads {lindex [split [get_full_name $end] /] 0}]]
        if {[llength $from] == 1 && [llength $to] == 1 && $from in $instances && $to in $instances && $from ne $to} {
            incr hops
        } else {
            incr boundary
        }
        if {[llength $drivers] == 0} {
            lappend bad_nets "$net_name (no driver)"
        }
        foreach driver $drivers {
            if {[dict exists $not_annotated [get_full_name $driver]]} {
                lappend bad_nets $net_name
                break
            }
        }
    }
}
verdict "tile pin nets at $corner_name" [expr {[llength $bad_nets] == 0 && $hops > 0}] \
    "[expr {$hops + $boundary}] nets, $hops from tile to tile and $boundary between a tile and the top, [llength $bad_nets] without parasitics[examples $bad_nets]; $open_pins tile pins open at the top"

# Registers
# Flops only, without the clock gates and SRAMs
proc flops_of {pattern} {
    get_cells -quiet -filter "ref_name =~ SDF*" $pattern
}

proc pin_of {cell pin_name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
            return $pin
        }
    }
    return ""
}

# Clock arrival at a register, at one corner
# Each register counts at the middle of its early and late arrival, so the
# derates widen neither end.
proc clock_times {clock_pin corner} {
    set vertex [lindex [$clock_pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> found] && $found eq $corner} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[llength $times] != 2} {
        return ""
    }
    return $times
}

proc arrival {clock_pin corner} {
    set times [clock_times $clock_pin $corner]
    if {$times eq ""} {
        return ""
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# Earliest data arrival at a driver pin from the rising clock, either edge
proc earliest_data {pin corner} {
    set earliest ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ clk \^ } [$path tag] -> found] && $found eq $corner} {
                    set time [sta::time_sta_ui [$path arrival]]
                    if {$earliest eq "" || $time < $earliest} {
                        set earliest $time
                    }
                }
            }
            $paths finish
        }
    }
    return $earliest
}

proc insertion {cells corner} {
    set times {}
    foreach cell $cells {
        set time [arrival [pin_of $cell CLK] $corner]
        if {$time eq ""} {
            return ""
        }
        lappend times $time
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc worst_slack {corner delay args} {
    set ends [find_timing_paths {*}$args -corner $corner -path_delay $delay]
    if {[llength $ends] == 0} {
        return ""
    }
    sta::time_sta_ui [[lindex $ends 0] slack]
}

# Each tile instance
# The accumulate loop ends at the sign accumulators' energy and weight registers.
set all_flops [flops_of *]
foreach name $instances {
    set flops($name) [flops_of $name/*]
    set loop($name) {}
    foreach cell $flops($name) {
        if {[regexp {^u_(positive|negative)\.(energy|weight)\[} [get_property $cell name]]} {
            lappend loop($name) [pin_of $cell D]
        }
    }
    lappend all_flops {*}$flops($name)
}

proc column {value width} {
    if {$value eq ""} {
        return [format " %${width}s" -]
    }
    format " %${width}.1f" $value
}

proc described {value text} {
    if {$value eq ""} {
        return $text
    }
    format "%.1f ps" $value
}

# Chain input arrival
# The tile's constraints give its chain inputs a minimum input delay, counted
# from the tile's mean clock arrival. Here the earliest arrival at each of
# those pins, less the receiving tile's mean early clock arrival, must reach
# that budget, whether a neighbouring tile or the top drives the pin. It is
# taken at the driver's output, so the channel wire counts as zero.
set channel [open $tile_sdc]
set text [read $channel]
close $channel
if {![regexp -line {^set chain_input_min ([0-9.]+)$} $text -> chain_input_min]} {
    verdict "chain input budget" 0 "no 'set chain_input_min' in $tile_sdc"
    finish
}
worst_slack $corner min
foreach name $instances {
    set early {}
    foreach cell $flops($name) {
        set times [clock_times [pin_of $cell CLK] $corner]
        if {$times ne ""} {
            lappend early [lindex $times 0]
        }
    }
    set lead($name) ""
    set lead_pin($name) ""
    set lead_from($name) ""
    if {[llength $early] != [llength $flops($name)]} {
        continue
    }
    set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    foreach pin [get_pins -quiet [list $name/sat_in_* $name/res_in_* $name/scan_in*]] {
        set net [flat_net $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [sta::net_driver_pins $net] {
            set time [earliest_data $driver $corner]
            if {$time eq ""} {
                continue
            }
            set value [expr {$time - $mean_early}]
            if {$lead($name) eq "" || $value < $lead($name)} {
                set lead($name) $value
                set lead_pin($name) [get_full_name $pin]
                set lead_from($name) [lindex [split [get_full_name $driver] /] 0]
            }
        }
    }
}

set loop_count [llength $loop(u_tile_00)]
set flop_count [llength $flops(u_tile_00)]
set same 1
foreach name $instances {
    if {[llength $loop($name)] != $loop_count || [llength $flops($name)] != $flop_count} {
        set same 0
    }
}
verdict registers [expr {$same && $loop_count > 0 && $flop_count > 0}] \
    "$flop_count flops and $loop_count accumulator registers in every tile, [llength $all_flops] flops in all"
if {!$same || $loop_count == 0} {
    finish
}

puts ""
puts [format "%-10s %9s %17s %11s %11s %11s %11s  %s" instance loop clock "hop setup" "hop hold" "input hold" "input lead" "earliest chain input"]
puts [format "%-10s %9s %17s %11s %11s %11s %11s" "" "$corner_name ps" "min-max ps" "$corner_name ps" "$corner_name ps" "$corner_name ps" "$corner_name ps"]
for {set index 0} {$index < $tiles} {incr index} {
    set name [lindex $instances $index]
    set slack($name) [worst_slack $corner max -to $loop($name)]
    set clock($name) [insertion $flops($name) $corner]

    # Hop to the next tile
    set hop_setup($name) ""
    set hop_hold($name) ""
    if {$index < $tiles - 1} {
        set next [lindex $instances [expr {$index + 1}]]
        set hop_setup($name) [worst_slack $corner max -from $flops($name) -to $flops($next)]
        set hop_hold($name) [worst_slack $corner min -from $flops($name) -to $flops($next)]
    }

    # Hold on every path that enters through a chain input
    set input_hold($name) [worst_slack $corner min \
        -through [get_pins -quiet [list $name/sat_in_* $name/res_in_* $name/scan_in*]] -to $flops($name)]

    set row [format "%-10s" $name]
    append row [column $slack($name) 9]
    if {$clock($name) eq ""} {
        append row [format " %17s" none]
    } else {
        append row [format " %17s" [format "%.1f-%.1f" {*}$clock($name)]]
    }
    append row [column $hop_setup($name) 11] [column $hop_hold($name) 11] \
        [column $input_hold($name) 11] [column $lead($name) 11]
    if {$lead_pin($name) ne ""} {
        append row "  $lead_pin($name) from $lead_from($name)"
    }
    puts $row
}
puts ""

# Per-instance report
# A row passes when its loop closes and its latest insertion is within the cap.
set stream [open $report w]
puts $stream "instance,corner,loop_slack_ps,insertion_min_ps,insertion_max_ps,insertion_limit_ps,input_hold_ps,input_lead_ps,input_lead_min_ps,result"
proc figure {value} {
    expr {$value eq "" ? "" : [format %.1f $value]}
}
foreach name $instances {
    lassign [lmap value $clock($name) {format %.1f $value}] earliest latest
    set ok [expr {$slack($name) ne "" && $slack($name) >= 0 && $clock($name) ne ""
                  && [lindex $clock($name) 1] <= $insertion_limit
                  && $input_hold($name) ne "" && $input_hold($name) >= 0
                  && $lead($name) ne "" && $lead($name) >= $chain_input_min}]
    puts $stream [join [list $name $corner_name [figure $slack($name)] $earliest $latest [format %.0f $insertion_limit] \
        [figure $input_hold($name)] [figure $lead($name)] $chain_input_min [expr {$ok ? "pass" : "fail"}]] ,]
}
close $stream
puts "per-instance report: $report"

# Whole block
# The worst setup and hold over every timed end, and the worst few hold ends
# with their start, since the port budgets count from the mean clock arrival
# over every flop here and over the top's own registers in the top's sign-off.
proc worst_ends {corner delay count} {
    set lines {}
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
        lappend lines [format "  %8.1f ps  %s from %s" [sta::time_sta_ui [$path slack]] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    return $lines
}
set whole [insertion $all_flops $corner]
set setup [worst_slack $corner max]
set hold [worst_slack $corner min]
if {$whole ne ""} {
    lassign $whole earliest latest
    puts [format "clock at %s: %d flops, insertion %.1f to %.1f ps, skew %.1f ps; worst setup %.1f ps, worst hold %.1f ps" \
        $corner_name [llength $all_flops] $earliest $latest [expr {$latest - $earliest}] $setup $hold]
}
puts "worst hold ends at $corner_name:"
puts [join [worst_ends $corner min 5] "\n"]
puts ""

# Verdicts
foreach name $instances {
    set value $slack($name)
    verdict "$name loop at $corner_name" [expr {$value ne "" && $value >= 0}] \
        [described $value "no path to the accumulators"]
    set range $clock($name)
    if {$range eq ""} {
        verdict "$name insertion at $corner_name" 0 "no clock arrival"
    } else {
        verdict "$name insertion at $corner_name" [expr {[lindex $range 1] <= $insertion_limit}] \
            [format "%.1f ps at most (%.0f allowed)" [lindex $range 1] $insertion_limit]
    }
    set value $input_hold($name)
    verdict "$name chain input hold at $corner_name" [expr {$value ne "" && $value >= 0}] \
        [described $value "no path through the chain inputs"]
    set value $lead($name)
    verdict "$name chain input arrival at $corner_name" [expr {$value ne "" && $value >= $chain_input_min}] \
        [expr {$value eq "" ? "no timed chain input" : [format "%.1f ps after the mean early clock at %s, from %s (%s allowed)" \
            $value $lead_pin($name) $lead_from($name) $chain_input_min]}]
    if {[lindex $instances end] ne $name} {
        set value $hop_setup($name)
        verdict "$name hop setup at $corner_name" [expr {$value ne "" && $value >= 0}] \
            [described $value "no path to the next tile"]
        set value $hop_hold($name)
        verdict "$name hop hold at $corner_name" [expr {$value ne "" && $value >= 0}] \
            [described $value "no path to the next tile"]
    }
}
if {$whole eq ""} {
    verdict "clock at $corner_name" 0 "a flop has no propagated clock arrival"
} else {
    lassign $whole earliest latest
    verdict "insertion at $corner_name" [expr {$latest <= $insertion_limit}] \
        [format "%.1f ps at most (%.0f allowed)" $latest $insertion_limit]
    verdict "skew at $corner_name" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.1f ps (%.0f allowed)" [expr {$latest - $earliest}] $skew_limit]
}
verdict "setup at $corner_name" [expr {$setup ne "" && $setup >= 0}] [described $setup "no timed end"]
verdict "hold at $corner_name" [expr {$hold ne "" && $hold >= 0}] [described $hold "no timed end"]
finish

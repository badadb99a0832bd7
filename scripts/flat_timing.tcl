# Flat timing of the top with each tile's own netlist and parasitics, one corner a session.
#
# Usage: FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl   (then FLAT_CORNER=fast)
# Only one corner's libraries are loaded, as sign-off does: with both in one
# session the timer links each cell to the slow library and takes the fast
# one's arcs only where the two agree.
# Inputs default to the layouts and parasitics that sign-off exports for
# each level under build/signoff. Each can be named in the environment:
#   TOP_NETLIST, TOP_SPEF_SLOW, TOP_SPEF_FAST, TILE_NETLIST, TILE_SPEF_SLOW, TILE_SPEF_FAST
# (TOP_SPEF or TILE_SPEF gives one file for both corners).

set insertion_limit 595.0
set skew_limit 100.0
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

puts "corner: $corner_name"
puts "top: $top_netlist, $top_spef($corner)"
puts "tile: $tile_netlist, $tile_spef($corner)"
set inputs [list $top_netlist $tile_netlist $top_spef($corner) $tile_spef($corner) constraints/abelia_sc.sdc]
foreach path $inputs {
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
# read_spef replaces the first, so the levels are joined into one file.
set work build/checks/flat_timing
file mkdir $work
set flat $work/$corner.spef
if {[catch {exec python3 scripts/flat_spef.py $top_spef($corner) $tile_spef($corner) $flat {*}$instances} message]} {
    verdict "parasitics at $corner" 0 "joining the levels failed: $message"
    finish
}
read_spef -corner $corner $flat

# Constraints
# The port budgets count from the mean clock arrival, which the constraints
# measure once they know that the tree is built.
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc constraints/abelia_sc.sdc
set_propagated_clock [all_clocks]

# Unannotated nets
# A few drivers of constants have no wires. More than 1% of the cells means
# that a level's parasitics did not match its netlist.
set cell_count [llength [get_cells -hierarchical *]]
with_output_to_variable annotation "report_parasitic_annotation -name $corner"
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    verdict "parasitics at $corner" [expr {$unannotated <= 0.01 * $cell_count}] \
        "$unannotated drivers of $cell_count cells without parasitics"
} else {
    verdict "parasitics at $corner" 0 "annotation report not understood"
}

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
proc arrival {clock_pin corner} {
    set vertex [lindex [$clock_pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> found] && $found eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {[llength $times] != 2} {
        return ""
    }
    sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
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
puts [format "%-10s %9s %17s %11s %11s" instance loop clock "hop setup" "hop hold"]
puts [format "%-10s %9s %17s %11s %11s" "" "$corner_name ps" "min-max ps" "$corner_name ps" "$corner_name ps"]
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

    set row [format "%-10s" $name]
    append row [column $slack($name) 9]
    if {$clock($name) eq ""} {
        append row [format " %17s" none]
    } else {
        append row [format " %17s" [format "%.1f-%.1f" {*}$clock($name)]]
    }
    append row [column $hop_setup($name) 11] [column $hop_hold($name) 11]
    puts $row
}
puts ""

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

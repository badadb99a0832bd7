# Failing endpoints of one level at one corner, classed by the paths that end there
#
# Usage: CLASS_LEVEL=road_tile|abelia_sc|flat CLASS_CORNER=SS|FF [CLASS_CHECK=setup|hold] sta -no_splash -exit scripts/endpoint_classes.tcl

proc stop {message} {
    puts "ENDPOINT CLASSES FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Level, corner and check
set level [setting CLASS_LEVEL ""]
set corner [setting CLASS_CORNER SS]
set check [setting CLASS_CHECK setup]
if {$level ni {road_tile abelia_sc flat} || $corner ni {SS FF} || $check ni {setup hold}} {
    stop "CLASS_LEVEL must be road_tile, abelia_sc or flat, CLASS_CORNER SS or FF and CLASS_CHECK setup or hold, not '$level', '$corner' and '$check'"
}
set role [dict get {SS slow FF fast} $corner]
set delay [dict get {setup max hold min} $check]

# Inputs
set exports [setting CLASS_EXPORTS build/signoff]
set top_netlist [setting TOP_NETLIST $exports/abelia_sc/layout/final.v]
set tile_netlist [setting TILE_NETLIST $exports/road_tile/layout/final.v]
set tile_views [setting TILE_VIEWS build/road_tile/views]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set kit_libs $platform/lib/NLDM

set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libs $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
switch $level {
    road_tile {
        set top road_tile
        set netlists [list $tile_netlist]
        set spef [setting CLASS_SPEF $exports/road_tile/parasitics/$corner.spef]
    }
    abelia_sc {
        set top abelia_sc
        set netlists [list $top_netlist]
        set spef [setting CLASS_SPEF $exports/abelia_sc/parasitics/$corner.spef]
        lappend libs [setting SRAM_LIB $kit_libs/fakeregfile_64x64.lib] $tile_views/road_tile_$role.lib
    }
    flat {
        # The joined parasitics of both levels, as flat timing writes them.
        set top abelia_sc
        set netlists [list $tile_netlist $top_netlist]
        set spef [setting CLASS_SPEF build/checks/flat_timing/$role.spef]
        lappend libs [setting SRAM_LIB $kit_libs/fakeregfile_64x64.lib]
    }
}
set sdc [setting CLASS_SDC constraints/$top.sdc]

puts "level $level, corner $corner, $check"
puts "netlists: [join $netlists {, }]"
puts "parasitics: $spef"
puts "constraints: $sdc"
foreach path [concat $netlists [list $spef $sdc] $libs] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

# Design
define_corners $role
foreach lib $libs {
    if {[catch { read_liberty -corner $role $lib } message]} {
        stop "read_liberty $lib: $message"
    }
}
foreach netlist $netlists {
    if {[catch { read_verilog $netlist } message]} {
        stop "read_verilog $netlist: $message"
    }
}
if {[catch { link_design $top } message] || [sta::top_instance] eq "NULL"} {
    stop "link_design $top: $message"
}
if {[catch { read_spef -corner $role $spef } message]} {
    stop "read_spef $spef: $message"
}

# Constraints in functional mode, after the clock tree
set ::clock_tree_built 1
set SIGNOFF_MODE func
set SIGNOFF_ROLE $role
if {[catch { read_sdc $sdc } message]} {
    stop "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]
set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]
puts [format "clock %s, period %.1f ps" [get_name [lindex [all_clocks] 0]] $period]

# Parasitics
# A driver may lack wires only when nothing loads it (open outputs, unused
# inputs, the last tile's chain outputs) or when it is a tie cell. Any other
# miss means the file belongs to another layout.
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

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed {}
set list ""
foreach line [split $annotation \n] {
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
    stop "annotation report not understood"
}
set missing {}
foreach name [concat $unannotated $partial] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend missing "$name (not found)"
        continue
    }
    set net [flat_net $pin]
    if {$net eq "" || [llength [sta::net_load_pins $net]] == 0} {
        continue
    }
    if {![$pin is_top_level_port] && [string match TIE* [get_property [$pin instance] ref_name]]} {
        continue
    }
    lappend missing $name
}
if {[llength $missing]} {
    stop "[llength $missing] loaded drivers without parasitics in $spef ([join [lrange $missing 0 4] {, }])"
}
puts "parasitics: [llength $unannotated] unannotated drivers, none of them loaded"

# Every register clocked
sta::worst_slack_cmd $delay
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set clocked 0
    while {[$paths has_next]} {
        if {[regexp {\(clock prop\)} [[$paths next] tag]]} {
            set clocked 1
        }
    }
    $paths finish
    if {!$clocked} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $registers] == 0 || [llength $unclocked]} {
    stop "[llength $unclocked] of [llength $registers] register clock pins get no propagated clock ([join [lrange $unclocked 0 4] {, }])"
}

# Classes
# Each failing endpoint goes to the first class that fits its worst path.
# Every path into the sign accumulator's sums passes the loop's add and mux,
# whether it starts at the sums themselves or at the tree register.
set classes {
    "accumulate loop"
    "adder tree"
    "lane product"
    "phi divider"
    "SRAM"
    "ports"
    "rest"
}

proc register_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    lindex [split [get_full_name [$pin instance]] /] end
}

# Module of a register, without the generate blocks, and the tile's own
# under u_tile_* in the flat design.
proc module_of {pin} {
    set name [register_name $pin]
    set module [regsub {\$.*$} $name {}]
    foreach part [split $name .] {
        if {[string match u_* $part]} {
            set module $part
            break
        }
    }
    if {[string first / [get_full_name $pin]] != [string last / [get_full_name $pin]]} {
        set module u_tile_*/$module
    }
    return $module
}

proc on_sram {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] eq "fakeregfile_64x64"}
}

proc class_of {start end} {
    set ending [register_name $end]
    if {[regexp {^u_(positive|negative)\.(energy|weight)\[} $ending]} {
        return "accumulate loop"
    }
    if {[regexp {^u_(positive|negative)\.tree_} $ending]} {
        return "adder tree"
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.product\[} $ending]} {
        return "lane product"
    }
    if {[string match u_phi_divider.* $ending]} {
        return "phi divider"
    }
    if {[on_sram $start] || [on_sram $end]} {
        return "SRAM"
    }
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return "ports"
    }
    return "rest"
}

# Worst path of each endpoint
set worst_paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_paths] == 0} {
    stop "no timed path"
}
set worst_slack ""
foreach path $worst_paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
    }
}

foreach class $classes {
    set found($class) 0
    set worst($class) ""
    set total($class) 0.0
}
set failing 0
set total_negative 0.0
set rest_count {}
set rest_worst {}
foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack >= 0} {
        continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [class_of $start $end]
    incr failing
    incr found($class)
    set total($class) [expr {$total($class) + $slack}]
    set total_negative [expr {$total_negative + $slack}]
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack [get_full_name $start] [get_full_name $end]]
    }
    if {$class eq "rest"} {
        set module [module_of $end]
        dict incr rest_count $module
        if {![dict exists $rest_worst $module] || $slack < [dict get $rest_worst $module]} {
            dict set rest_worst $module $slack
        }
    }
}

# The loop alone
# Paths that both start and end at the sums, the loop's own carry and hold
# paths, apart from the clear and the addend that feed it.
set sums_clocks {}
set sums_inputs {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_(positive|negative)\.(energy|weight)\[} [lindex [split [get_full_name $cell] /] end]]} {
        foreach pin [get_pins -of_objects $cell] {
            switch [get_property $pin lib_pin_name] {
                CLK { lappend sums_clocks $pin }
                D { lappend sums_inputs $pin }
            }
        }
    }
}
set loop_failing 0
set loop_worst ""
if {[llength $sums_clocks]} {
    foreach path [find_timing_paths -path_delay $delay -from $sums_clocks -to $sums_inputs \
            -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            incr loop_failing
        }
        if {$loop_worst eq "" || $slack < [lindex $loop_worst 0]} {
            set loop_worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Report
puts [format "%s %s at %s, %.1f ps: worst %.1f ps, total %.1f ps, %d failing endpoints" \
    $level $check $corner $period $worst_slack $total_negative $failing]
puts [format "%-16s %8s %10s %12s  %s" class endpoints worst total "worst path"]
foreach class $classes {
    if {$found($class) == 0} {
        puts [format "%-16s %8d %10s %12s" $class 0 - -]
        continue
    }
    lassign $worst($class) slack start end
    puts [format "%-16s %8d %10.1f %12.1f  %s to %s" $class $found($class) $slack $total($class) $start $end]
}
foreach module [lsort [dict keys $rest_count]] {
    puts [format "  rest ending in %-24s %6d %10.1f" $module [dict get $rest_count $module] [dict get $rest_worst $module]]
}
if {$loop_worst eq ""} {
    puts "loop alone: no sums registers at this level"
} else {
    lassign $loop_worst slack start end
    puts [format "loop alone: %d of %d sums inputs failing, worst %.1f ps, %s to %s" \
        $loop_failing [llength $sums_inputs] $slack $start $end]
}
exit 0

# Clock insertion of the top and, through the tile views, of the tiles' registers, one corner a session

set corner $::env(REPORT_CORNER)
set libs(slow) $::env(SLOW_LIBS)
set libs(fast) $::env(FAST_LIBS)
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Tile insertion from its view
# The tile's model gives the earliest and latest clock path from its clk pin
# to its registers (min_ and max_clock_tree_path), as tables over the slew at
# the pin. We read the rise tables and interpolate at the pin's slew.
proc clock_tree_tables {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set tables {}
    set index {}
    foreach kind {min max} {
        set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
        if {$start < 0} {
            utl::error FLW 940 "no ${kind}_clock_tree_path in $lib_file"
        }
        regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        dict set tables $kind [split $values ,]
        if {$index eq ""} {
            set start [string first "lu_table_template($template)" $text]
            regexp -start $start {index_1\s*\("([^"]+)"\)} $text -> index
            set index [split $index ,]
        }
    }
    dict set tables index $index
    return $tables
}

proc table_value {index values slew} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set tile_lib ""
foreach lib $libs($corner) {
    if {[string match *road_tile_* [file tail $lib]]} {
        set tile_lib $lib
    }
}
set tables [clock_tree_tables $tile_lib]

# Every register counts at the middle of its early and late arrival, so the
# derates widen neither end. The tiles' registers are estimated from the
# arrival at each tile's pin plus the view's earliest and latest internal path.
proc middle_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2}]
}

set top_arrivals {}
set sram_arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master eq "road_tile"} {
        continue
    }
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
        incr unclocked
        continue
    }
    if {$master eq "fakeregfile_64x64"} {
        dict set sram_arrivals [get_full_name $pin] [middle_arrival $pin]
        continue
    }
    dict set top_arrivals [get_full_name $pin] [middle_arrival $pin]
}

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

lassign [summary [dict values $top_arrivals]] top_min top_mean top_max
if {$unclocked > 0} {
    puts "unclocked register pins at $corner: $unclocked"
}
puts [format "top registers at %s: %d, insertion %.1f to %.1f ps, mean %.1f ps" \
    $corner [dict size $top_arrivals] $top_min $top_max $top_mean]
if {[dict size $sram_arrivals] > 0} {
    lassign [summary [dict values $sram_arrivals]] sram_min sram_mean sram_max
    puts [format "SRAM clock pins at %s: %d, %.1f to %.1f ps" $corner [dict size $sram_arrivals] $sram_min $sram_max]
}

# Tiles
set tile_early {}
set tile_late {}
set tile_ports {}
puts "tile           pin (ps)  slew (ps)  registers (ps)"
foreach cell [lsort [lmap tile [get_cells -filter "ref_name == road_tile" *] {get_full_name $tile}]] {
    set pin [get_pins $cell/clk]
    set arrival [middle_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set early [expr {$arrival + [table_value [dict get $tables index] [dict get $tables min] $slew]}]
    set late [expr {$arrival + [table_value [dict get $tables index] [dict get $tables max] $slew]}]
    lappend tile_early $early
    lappend tile_late $late
    dict set tile_ports $cell [expr {($early + $late) / 2}]
    puts [format "%-13s %8.1f %10.1f  %6.1f to %6.1f" $cell $arrival $slew $early $late]
}

set all_min [tcl::mathfunc::min $top_min {*}$tile_early]
set all_max [tcl::mathfunc::max $top_max {*}$tile_late]
puts [format "clock at %s: every register %.1f to %.1f ps, spread %.1f ps (top %.1f, tiles %.1f to %.1f)" \
    $corner $all_min $all_max [expr {$all_max - $all_min}] [expr {$top_max - $top_min}] \
    [tcl::mathfunc::min {*}$tile_early] [tcl::mathfunc::max {*}$tile_late]]

# Neighbours on the chain
# The tiles' port registers lie near the middle of each tile's range, so each
# hop compares the middles of its two tiles. The hops into tile 0 and out of
# tile 15 compare the top's registers that drive or take them.
set worst_hop 0.0
set worst_name ""
for {set index 0} {$index < 15} {incr index} {
    set from [format u_tile_%02d $index]
    set to [format u_tile_%02d [expr {$index + 1}]]
    set gap [expr {abs([dict get $tile_ports $from] - [dict get $tile_ports $to])}]
    if {$gap > $worst_hop} {
        set worst_hop $gap
        set worst_name "$from to $to"
    }
}
puts [format "chain hops at %s: neighbouring tiles within %.1f ps (%s)" $corner $worst_hop $worst_name]

foreach {label pins tile} [list \
        "streamer into u_tile_00" [get_fanin -to [get_pins u_tile_00/sat_in_*] -startpoints_only -only_cells] u_tile_00 \
        "collector from u_tile_15" [get_fanout -from [get_pins u_tile_15/res_out_*] -endpoints_only -only_cells] u_tile_15] {
    set times {}
    foreach cell $pins {
        set name [get_full_name $cell]
        if {[dict exists $top_arrivals $name/CLK]} {
            lappend times [dict get $top_arrivals $name/CLK]
        }
    }
    if {[llength $times] > 0} {
        lassign [summary $times] low mean high
        puts [format "%s at %s: %d top registers %.1f to %.1f ps against the tile's %.1f ps" \
            $label $corner [llength $times] $low $high [dict get $tile_ports $tile]]
    }
}

# Port registers of the top
# Those behind the stream ports and the reset. Scan ports are left out,
# since scan_en is held low in the functional mode.
set port_cells [concat \
    [get_fanout -from [get_ports {cl_* sc_ready rst_n}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {sc_data* sc_valid cl_ready}] -startpoints_only -only_cells]]
set port_gap 0.0
set port_worst ""
foreach cell $port_cells {
    set name [get_full_name $cell]
    if {![dict exists $top_arrivals $name/CLK]} {
        continue
    }
    set gap [expr {abs([dict get $top_arrivals $name/CLK] - $top_mean)}]
    if {$gap > $port_gap} {
        set port_gap $gap
        set port_worst $name
    }
}
puts [format "port registers at %s: furthest from the top's mean by %.1f ps (%s)" $corner $port_gap $port_worst]
report_worst_slack -max
report_worst_slack -min

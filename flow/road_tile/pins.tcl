# Tile pins: chains across the long edges in lane order, clock and control on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc lane_pins {side lane} {
    set names [list "sat_${side}_valid\[$lane\]" "sat_${side}_seed\[$lane\]" "sat_${side}_claim\[$lane\]"]
    for {set bit 0} {$bit < 35} {incr bit} {
        lappend names "sat_${side}_data\[[expr {35 * $lane + $bit}]\]"
    }
    return $names
}

proc bus_pins {name count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Chain order along the long edges
# Lane 0 is at the south end. The beat's kind and the result chain sit
# between lanes 3 and 4, beside the accumulators that they feed.
foreach side {in out} {
    set order($side) {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend order($side) {*}[lane_pins $side $lane]
    }
    lappend order($side) {*}[bus_pins sat_${side}_kind 2] sat_${side}_first sat_${side}_last
    lappend order($side) res_${side}_valid {*}[bus_pins res_${side}_data 83]
    for {set lane 4} {$lane < 8} {incr lane} {
        lappend order($side) {*}[lane_pins $side $lane]
    }
}

# West and east edges
# Pins are spread evenly over the height, and each output sits at the height of
# its input so that a neighbouring tile's wires run straight across the channel.
set count [llength $order(in)]
set pitch [expr {$height / $count}]
for {set index 0} {$index < $count} {incr index} {
    set y [expr {($index + 0.5) * $pitch}]
    place_pin -pin_name [lindex $order(in) $index] -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [lindex $order(out) $index] -layer M4 -location [list $width $y] -force_to_die_boundary
}

# North edge
# The pins sit on M5 tracks clear of the M5 power straps: clk nearest the
# middle, rst_n and scan_en beside it, scan inputs to the west and scan outputs
# to the east, next to the neighbouring tiles that the top chains them to.
set strap_pitch $::env(TILE_STRAP_PITCH)
set strap_width $::env(TILE_STRAP_WIDTH)
set strap_start [expr {double([[$block getCoreArea] xMin]) / $dbu + $::env(TILE_STRAP_OFFSET) - $strap_width / 2}]
set strap_span [expr {2 * $strap_width + $::env(TILE_STRAP_SPACING)}]
set clearance 0.3
set spacing 0.432

set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set free {}
foreach grid_x [$tracks getGridX] {
    set x [expr {double($grid_x) / $dbu}]
    if {$x < 0.5 || $x > $width - 0.5} {
        continue
    }
    set into [expr {fmod($x - $strap_start + $strap_pitch, $strap_pitch)}]
    if {$into > $strap_span + $clearance && $into < $strap_pitch - $clearance} {
        lappend free $x
    }
}

set middle [expr {$width / 2}]
set clock_x [lindex $free 0]
foreach x $free {
    if {abs($x - $middle) < abs($clock_x - $middle)} {
        set clock_x $x
    }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -force_to_die_boundary

set west [list rst_n {*}[lreverse [bus_pins scan_in 4]]]
set east [list scan_en {*}[bus_pins scan_out 4]]
foreach names [list $west $east] direction {-1 1} {
    set last $clock_x
    foreach name $names {
        set candidates $free
        if {$direction < 0} {
            set candidates [lreverse $free]
        }
        foreach x $candidates {
            if {$direction * ($x - $last) >= $spacing} {
                break
            }
        }
        place_pin -pin_name $name -layer M5 -location [list $x $height] -force_to_die_boundary
        set last $x
    }
}

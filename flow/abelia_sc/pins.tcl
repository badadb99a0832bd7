# Top pins: streams and scan at the column's ends, the tile pairs' scan
# inputs beside their tiles, the clock under the middle of the rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set sram_east 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            set sram_east [expr {max($sram_east, [microns [$box xMax]])}]
        }
        road_tile {
            set tile_span([$inst getName]) [list [microns [$box xMin]] [microns [$box xMax]]]
            set tile_south([$inst getName]) [expr {[$box yMin] < [[$block getDieArea] yCenter]}]
        }
    }
}
set column_west [expr {[microns [[$block getCoreArea] xMin]] + 1.0}]
set column_east [expr {[lindex $tile_span(u_tile_00) 0] - 1.0}]

# Streams and the top's own scan
# The input stage sits at the column's foot, east of the SRAM stacks, and the
# output buffer at its top, beside tile 15. The top's own chains and the scan
# outputs run at the shift clock only, so their pins join the streams'
# groups. A micron at each side keeps the pins off the macros' edges.
set_io_pin_constraint -pin_names [concat cl_valid cl_ready [bits cl_data 0 255] rst_n scan_en [bits scan_in 32 39]] \
    -region bottom:[expr {$sram_east + 1.0}]-$column_east

# Scan inputs of the tile pairs
# Each pair's four inputs sit on the die edge beside the even tile that they
# enter, so the wire to the tile's chain input is short. Their setup is timed
# at the shift clock, and their hold in every mode against the tile's
# chain-input budget on the tile pin.
for {set pair 0} {$pair < 8} {incr pair} {
    set tile [format u_tile_%02d [expr {2 * $pair}]]
    set edge [expr {$tile_south($tile) ? "bottom" : "top"}]
    lassign $tile_span($tile) west east
    set_io_pin_constraint -pin_names [bits scan_in [expr {4 * $pair}] [expr {4 * $pair + 3}]] \
        -region $edge:[expr {$west + 1.0}]-[expr {$east - 1.0}]
}
set_io_pin_constraint -pin_names [concat sc_valid sc_ready [bits sc_data 0 63] [bits scan_out 0 39]] \
    -region top:$column_west-$column_east

# Clock
# The trunk runs north up the channel between tiles 3 and 4, so the pin sits
# at that channel's mouth on the south edge. It keeps to the nearest M5 track
# and to the layer's least width, or the router flags its width and area.
set clock_x [expr {([lindex $tile_span(u_tile_03) 1] + [lindex $tile_span(u_tile_04) 0]) / 2.0}]
set target [expr {round($clock_x * $dbu)}]
set nearest 0
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
    if {abs($track - $target) < abs($nearest - $target)} {
        set nearest $track
    }
}
set clock_x [microns $nearest]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.48} -force_to_die_boundary

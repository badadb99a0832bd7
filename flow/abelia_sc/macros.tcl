# Tiles and SRAMs of the top, placed from the core's outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site 0.054
set row 0.27

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Masters
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        road_tile { lappend tiles $inst }
        fakeregfile_64x64 { lappend srams $inst }
    }
}
if {[llength $tiles] != 16 || [llength $srams] != 8} {
    utl::error FLW 901 "expected 16 tiles and 8 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

proc on_track {iterm tracks} {
    lassign [$tracks getGridPatternX 0] origin count step
    set box [$iterm getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {($middle - $origin) % $step == 0}]
}
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]

# Tile rows
# The south row runs west to east in R0 and the north row back east to west
# in R180, so that both rows face their clock pins into the central channel.
set tile_x0 [expr {$core_x0 + [snap_up $::env(TOP_COLUMN) $site]}]
set tile_pitch [snap_up [expr {$tile_width + $::env(TOP_CHANNEL)}] $site]
set north_y [expr {$core_y0 + [snap_up [expr {$tile_height + $::env(TOP_CENTRAL_CHANNEL)}] $row]}]
for {set index 0} {$index < 16} {incr index} {
    set name [format "u_tile_%02d" $index]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 902 "no instance $name"
    }
    if {$index < 8} {
        set x [expr {$tile_x0 + $index * $tile_pitch}]
        set y $core_y0
        set orient R0
    } else {
        set x [expr {$tile_x0 + (15 - $index) * $tile_pitch}]
        set y $north_y
        set orient R180
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient

    # The tile's M5 pins stand on its own track grid, which a site-aligned
    # place need not match. Each tile moves east by whole sites until its clk
    # pin, and with it every M5 pin, sits on a top M5 track, so the router
    # reaches every pin on a track.
    set shift 0
    while {![on_track [$inst findITerm clk] $tracks]} {
        incr shift
        if {$shift > 8} {
            utl::error FLW 903 "no site of $name puts its M5 pins on track"
        }
        place_macro -macro_name $name -location [list [expr {$x + $shift * $site}] $y] -orientation $orient
    }
}

# SRAM stacks
# Eight SRAMs do not fit in one stack beside two tile rows, so they stand in two
# stacks of four on rows at the column's foot, strips 0 to 3 at the west edge
# and 4 to 7 one channel east of them. Both are mirrored so that their pins (all
# on the left edge) face east, towards the logic.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_pitch [snap_up [expr {$sram_height + 1.0}] $row]
set stack_x [list $core_x0 [expr {$core_x0 + [snap_up [expr {$sram_width + $::env(TOP_SRAM_CHANNEL)}] $site]}]]
set strip 0
foreach inst $srams {
    set x [lindex $stack_x [expr {$strip / 4}]]
    set y [expr {$core_y0 + ($strip % 4) * $sram_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    incr strip
}

foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Each stack is hard blocked over its full height, since the short rows
# between its SRAMs get no taps. The channels between tiles and the central
# channel are soft blocked, so that the placer keeps the logic in the column
# while buffers of the tree and of repair may still go there. The east margin
# stays open for the buffers of the long hop from tile 7 to tile 8.
proc blockage {block dbu x0 y0 x1 y1 soft} {
    set box [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} {
        $box setSoft
    }
}
foreach stack [list [lrange $srams 0 3] [lrange $srams 4 7]] {
    set west [[[lindex $stack 0] getBBox] xMin]
    set east [[[lindex $stack 0] getBBox] xMax]
    set top [[[lindex $stack 3] getBBox] yMax]
    blockage $block $dbu [expr {double($west) / $dbu}] $core_y0 [expr {double($east) / $dbu}] [expr {double($top) / $dbu}] 0
}

set tile_boxes {}
for {set index 0} {$index < 8} {incr index} {
    set box [[$block findInst [format "u_tile_%02d" $index]] getBBox]
    lappend tile_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set south_top [expr {$core_y0 + $tile_height}]
for {set index 0} {$index < 7} {incr index} {
    set west [lindex $tile_boxes $index 1]
    set east [lindex $tile_boxes [expr {$index + 1}] 0]
    blockage $block $dbu $west $core_y0 $east $south_top 1
    blockage $block $dbu $west $north_y $east $core_y1 1
}
blockage $block $dbu [lindex $tile_boxes 0 0] $south_top [lindex $tile_boxes 7 1] $north_y 1

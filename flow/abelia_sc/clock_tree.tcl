# Top clock tree before the builder runs: trunk, tile tree and the logic tap
#
# We build the trunk and the tiles' tree by hand, because their shape follows
# the floorplan exactly: the pin sits under the channel between tiles 3 and 4,
# and the sixteen tile clock pins line the central channel symmetrically about
# that channel. The builder then makes the tree of the top's own registers
# below one tap at the trunk's end (clock_logic), and post_cts.tcl lines that
# tree up with the tiles' internal insertion.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site 0.054
set row 0.27

# Clock wires are priced as M5, since the platform's estimate is about three
# times M5's resistance and would make the builder add needless levels.
set_wire_rc -clock -layer M5

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A buffer of the hand-built tree, placed with its middle at x y (um) and held
# against the builder and repair.
proc clock_buffer {name master_name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set left [expr {round(($x - $width / 2) / 0.054) * 0.054}]
    set bottom [expr {floor(($y - $height / 2) / 0.27) * 0.27}]
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Sinks
set port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set logic_pins {}
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    switch [$master getName] {
        road_tile { lappend tile_pins $iterm }
        fakeregfile_64x64 { lappend sram_pins $iterm }
        default { lappend logic_pins $iterm }
    }
}
if {[llength $tile_pins] != 16} {
    utl::error FLW 930 "expected 16 tile clock pins on [$port_net getName], found [llength $tile_pins]"
}

# SRAM clocks
# The builder would put the SRAMs on one macro tree with the tiles, which
# clocks them well ahead of the registers around them. They stay off the tree
# until post_cts.tcl hangs them on the register tree.
foreach iterm $sram_pins {
    $iterm disconnect
}
utl::info FLW 931 "[llength $sram_pins] SRAM clock pins held off the tree"

# Trunk
# Strong buffers at the pin and at the middle of the central channel. The net
# between them runs north up the channel between tiles 3 and 4 and is routed
# on M6 and M7 (MIN_CLK_ROUTING_LAYER), like every net of the tree above the
# leaves.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set south_top 0
set north_bottom 1e9
foreach iterm $tile_pins {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getOrient] eq "R0"} {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}
set channel_y [expr {($south_top + $north_bottom) / 2}]
set core_y0 [microns [[$block getCoreArea] yMin]]

set trunk [clock_net clock_trunk]
set center [clock_net clock_center]
set root [clock_buffer clock_root BUFx24_ASAP7_75t_L $trunk_x [expr {$core_y0 + 1.0}] $port_net $trunk]
set middle [clock_buffer clock_middle BUFx24_ASAP7_75t_L $trunk_x $channel_y $trunk $center]

# Tile tree
# Tiles in the south and north rows stand in pairs across the central
# channel, so a leaf buffer between each pair drives both clock pins. The
# eight leaves hang on an H-tree of two and four buffers along the channel,
# whose arms are equal because the pairs are spaced evenly about the trunk.
set columns {}
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round([microns $x])}] $iterm
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 8} {
    utl::error FLW 932 "tile clock pins stand in [llength $column_x] columns, not 8"
}

proc pin_x {iterms} {
    set total 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set total [expr {$total + [microns $x]}]
    }
    return [expr {$total / [llength $iterms]}]
}

set level {}
foreach x $column_x {
    set pins [dict get $columns $x]
    lappend level [list [pin_x $pins] $pins]
}
while {[llength $level] > 1} {
    set upper {}
    foreach {first second} $level {
        lappend upper [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [list $first $second]]
    }
    set level $upper
}

# Build the tree from the top of the H down to the leaves. Each node is
# {x children}, where the children of a leaf are the tile pins. The flow
# sources this file inside a procedure, so the list of buffers is global.
# A buffer and its net never share a name, since Verilog gives both one
# namespace.
proc build_branch {node input level y} {
    lassign $node x children
    set index [llength $::clock_buffers]
    if {$level == 3} {
        set output [clock_net "clock_tiles_$index"]
        lappend ::clock_buffers [clock_buffer "clock_tiles_buffer_$index" BUFx12f_ASAP7_75t_L $x $y $input $output]
        foreach iterm $children {
            $iterm disconnect
            $iterm connect $output
        }
        return
    }
    set output [clock_net "clock_branch_$index"]
    lappend ::clock_buffers [clock_buffer "clock_branch_buffer_$index" BUFx16f_ASAP7_75t_L $x $y $input $output]
    foreach child $children {
        build_branch $child $output [expr {$level + 1}] $y
    }
}
set ::clock_buffers [list $root $middle]
foreach half [lindex $level 0 1] {
    build_branch $half $center 1 $channel_y
}

# Logic tap
# One buffer beside the trunk's end takes every other sink. The builder makes
# the register tree below its net, so the trunk and the tile tree stay as
# built here.
set logic [clock_net clock_logic]
lappend ::clock_buffers [clock_buffer clock_logic_tap BUFx16f_ASAP7_75t_L [expr {$trunk_x - 3.0}] $channel_y $center $logic]
foreach iterm $logic_pins {
    $iterm disconnect
    $iterm connect $logic
}

foreach inst $::clock_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
utl::info FLW 933 "hand-built clock: [llength $::clock_buffers] buffers, [llength $logic_pins] sinks on clock_logic"

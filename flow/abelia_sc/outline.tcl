# Die and core of the top, from the tile's abstract and the channel settings
#
# tclsh outline.tcl TILE.lef prints "die x0 y0 x1 y1 core x0 y0 x1 y1" in um.
# The tiles sit flush with the core's south and north edges, so no short row is
# left under or over them, and every size is rounded up to whole sites and rows.

set site 0.054
set row 0.27

proc up {value step} {
    return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

set lef [open [lindex $argv 0]]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> tile_width tile_height
close $lef

set edge [up $::env(TOP_EDGE) $row]
set column [up $::env(TOP_COLUMN) $site]
set pitch [up [expr {$tile_width + $::env(TOP_CHANNEL)}] $site]
set east [up $::env(TOP_EAST_MARGIN) $site]
set north [up [expr {$tile_height + $::env(TOP_CENTRAL_CHANNEL)}] $row]

set core_width [expr {$column + 7 * $pitch + $tile_width + $east}]
set core_width [up $core_width $site]
set core_height [expr {$north + [up $tile_height $row]}]

set core [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $edge}] [expr {$core_height + 2 * $edge}]]
puts "die [lmap value $die {format %.3f $value}] core [lmap value $core {format %.3f $value}]"

# Copy of a stitched netlist with one scan connection broken, for the scan shift check to catch
#
# Usage: tclsh tests/cases/checks/break_chain.tcl IN OUT cut|swap
# cut ties the scan input of the 100th scan flop low, and swap exchanges the
# scan inputs of the 100th and the 1000th.

lassign $argv source target mode
set text [read [open $source]]

# Scan inputs in file order
set places {}
set start 0
while {[regexp -indices -start $start {SDFH\w+_ASAP7_75t_\w+\s[^;]*?\.SI\(([^)]*)\)} $text match net]} {
    lappend places $net
    set start [expr {[lindex $match 1] + 1}]
}
if {[llength $places] < 1000} {
    puts stderr "only [llength $places] scan inputs found in $source"
    exit 1
}

lassign [lindex $places 99] first_start first_end
lassign [lindex $places 999] second_start second_end
set first [string range $text $first_start $first_end]
set second [string range $text $second_start $second_end]
if {$mode eq "cut"} {
    set text [string replace $text $first_start $first_end "1'b0"]
} elseif {$mode eq "swap"} {
    set text [string replace $text $second_start $second_end $first]
    set text [string replace $text $first_start $first_end $second]
} else {
    puts stderr "mode must be cut or swap"
    exit 1
}
set out [open $target w]
puts -nonewline $out $text
close $out
puts "$mode: scan input $first of the 100th flop, $second of the 1000th"

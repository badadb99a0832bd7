# Clock insertion and spread at the registers, one corner a session

set corner $::env(REPORT_CORNER)
set libs(slow) $::env(SLOW_LIBS)
set libs(fast) $::env(FAST_LIBS)
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Arrival at every register
# Each register counts at the middle of its early and late arrival, so the
# derates widen neither end. Clock gates are left out.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    expr {($early + $late) / 2}
}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    dict set arrivals [get_full_name $pin] [arrival $pin]
}
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]

# Port registers
# Those that take a chain input or drive a chain output; sign-off holds them
# near the mean arrival, which the port budgets count from.
set inputs [get_ports {sat_in_* res_in_*}]
set outputs [get_ports {sat_out_* res_out_*}]
set port_cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
set port_count 0
set port_gap 0.0
set port_worst ""
foreach cell $port_cells {
    set name [get_full_name $cell]
    if {![dict exists $arrivals $name/CLK]} {
        continue
    }
    incr port_count
    set gap [expr {abs([dict get $arrivals $name/CLK] - $mean)}]
    if {$gap > $port_gap} {
        set port_gap $gap
        set port_worst $name
    }
}

puts [format "clock at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
puts [format "port registers at %s: %d, furthest from the mean by %.1f ps (%s)" \
    $corner $port_count $port_gap $port_worst]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

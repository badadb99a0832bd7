# Placed top: setup at SS, cell counts, utilization, and the DEF for sign-off

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TOP_PLACED)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
report_checks -corner slow -path_delay max -group_path_count 40 -format end -digits 1
puts [format "worst setup slack at SS: %.1f ps" [worst_slack -max -corner slow]]
puts [format "total negative setup slack at SS: %.1f ps" [total_negative_slack -max -corner slow]]

# Cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set area 0.0
set taps 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set taps [expr {$taps + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[$master isSequential] && ![string match ICG* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
puts "cells: $cells (flops $flops)"
puts [format "macros: %d (%.1f um2)" $macros $macro_area]
puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "utilization: %.1f%% of the core with macros and taps (%.1f um2), cells %.1f%% of the area left by the macros" \
    [expr {100.0 * ($area + $taps + $macro_area) / $core_area}] $core_area [expr {100.0 * $area / $free_area}]]

# Supplies
foreach net {VDD VSS} {
    puts "supply $net: [expr {[check_power_grid -net $net] ? "connected" : "broken"}]"
}

# Hand-off
write_def $::env(TOP_PLACED_DEF)

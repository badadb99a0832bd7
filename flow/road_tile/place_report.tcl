# Placed tile: setup at SS, cell counts, and the DEF and netlist for sign-off

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TILE_PLACED)
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
report_checks -corner slow -path_delay max -group_path_count 40 -format end -digits 1
puts [format "worst setup slack at SS: %.1f ps" [worst_slack -max -corner slow]]
puts [format "total negative setup slack at SS: %.1f ps" [total_negative_slack -max -corner slow]]

# Cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential] && ![string match ICG* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "cells: $cells (flops $flops)"
puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "utilization: %.1f%% (%.1f of %.1f um2)" [expr {100.0 * $area / $core_area}] $area $core_area]

# Hand-off
write_def $::env(TILE_PLACED_DEF)
write_verilog $::env(TILE_PLACED_NETLIST)

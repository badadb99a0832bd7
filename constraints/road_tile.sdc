# Road tile, times in ps and loads in fF

# Mode
# Sign-off names the mode. The flow leaves it unset and times the functional
# clock with scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
}

# Clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 800.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Held low in functional mode, so that only the functional data paths are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Held high in shift mode, so that only the chains are timed at the shift clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The tile's views are written without the driving cell, which the timing
# model would otherwise count into every arc.
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every port faces a neighbour's port register across a channel, so each side
# of the hop gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period / 2}]

# Satellite, result and scan chains
# A chain input comes from a neighbouring tile's port register, or from the
# top's for u_tile_00 and for the scan inputs of even tiles, so it cannot
# arrive at the clock edge. Flat timing at FF of the build of commit 9c689e3,
# with the channel wire taken as zero, put the earliest input from a
# neighbouring tile 52.8 ps after the receiving tile's mean early clock
# arrival (u_tile_10 sat_in_data[268]). That is the port register's clock,
# behind its lane's clock gate, plus clock to QN, an inverter and the output
# buffer, less the spread between neighbours' port registers (0.4 ps). The
# minimum budget keeps 17.8 ps of it as margin, because the inputs that the
# top drives are held only by its hold repair against the tile's view, which
# gave them 38.9 ps at the least. Flat timing checks every chain input against
# this figure at both corners.
set chain_input_min 35
set chain_inputs [get_ports {sat_in_* res_in_* scan_in*}]
set_input_delay {*}$outside -max $half $chain_inputs
set_input_delay {*}$outside -min $chain_input_min $chain_inputs

# A chain output is the next tile's chain input, which counts on 35 ps after
# its own mean clock arrival. The output's hold check adds the 8 ps of hold
# uncertainty to the minimum output delay, so the layout must give the output
# 8 ps more than the delay states. The delay is therefore the budget less
# that uncertainty, plus 5 ps for the difference between the two tiles' mean
# arrivals (the top's clock report gave at most 1.5 ps between neighbouring
# port registers on the build of commit be5cb49), with no credit for the
# channel wire. The negative minimum output delay makes this the output's
# hold check. The flow repairs against it as well, and keeps no hold margin
# after global routing, where a margin padded the outputs that met it.
set chain_output_min 32
set chain_outputs [get_ports {sat_out_* res_out_* scan_out*}]
set_output_delay {*}$outside -max $half $chain_outputs
set_output_delay {*}$outside -min [expr {-$chain_output_min}] $chain_outputs

# Reset and scan enable
set control_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $half $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Abelia-SC top, times in ps and loads in fF

# Mode
# Sign-off names the mode. The flow leaves it unset and times the functional
# clock with scan_en free, so that shift paths get hold repair too. The
# hand-off writes the timing models in mode model: the functional clock with
# scan_en free and no exception on the scan ports, so that every input of a
# model has its setup and hold arcs and every output its clock-to-output arc.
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
# Held low in functional mode and high in shift, so that each mode times only its own paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift times only the chains, at the shift clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}
# The flow leaves scan_en free but drops its own setup paths, since it is
# constant in functional mode and has a whole shift period in shift mode.
# Mode model, in which the hand-off's timing models are written, keeps them.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The strip SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Timing views are written without the driving cell, which the model would
# otherwise count into every arc.
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 3000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 3000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    set_input_delay {*}$outside -max 400 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 355 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Chain inputs that the top drives
# The satellite chain enters tile 0 from the streamer, and each pair's scan
# chain enters its even tile from a scan input. A tile is signed off with its
# chain inputs arriving between its chain-input minimum (35 ps after the
# tile's mean clock arrival, in the tile's constraints) and half the period,
# and its model's hold constraint asks for less than that minimum. The same
# budget is set here on these pins, where it takes the place of the model's
# checks. Both ends count from the receiving tile's clock pin plus the tile's own
# mean insertion behind that pin, which the tile's sign-off measures at each
# corner (tile build of commit e374528). The hold check adds the
# 8 ps of hold uncertainty, which the tile's own check adds again inside, so
# that is taken off as for the tile's chain outputs. The flow loads both
# corners at once and takes the fast corner's insertion, where hold binds.
# Flat timing reads the tiles' own netlists, where these are a module's pins
# that take no delay, and checks every chain input against its own tile's
# mean.
set tile_chain_input_min 35
set tile_half [expr {$period / 2}]
set tile_insertion [dict create slow 175.8 typical 128.9 fast 102.6]
set role fast
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
if {[info exists SIGNOFF_ROLE]} {
    set role $SIGNOFF_ROLE
}
set driven_chain_input_max [expr {$tile_half - [dict get $tile_insertion $role]}]
set driven_chain_input_min [expr {$tile_chain_input_min - 8 + [dict get $tile_insertion $role]}]
set driven_chain_inputs {}
if {![get_property [get_cells u_tile_00] is_hierarchical]} {
    foreach tile {00 02 04 06 08 10 12 14} {
        set pins [get_pins u_tile_$tile/scan_in*]
        if {$tile eq "00"} {
            set pins [concat [get_pins u_tile_00/sat_in_*] $pins]
        }
        set receiving [list -clock clk -reference_pin [get_pins u_tile_$tile/clk]]
        set_output_delay {*}$receiving -max $driven_chain_input_max $pins
        set_output_delay {*}$receiving -min [expr {-$driven_chain_input_min}] $pins
        set driven_chain_inputs [concat $driven_chain_inputs $pins]
    }
}

# Scan ports
# A scan flop takes its scan input only while scan_en is high (the scan
# flop's function in the library), and scan_en is held low in functional
# mode. A scan input of a tile pair also meets the tile's chain budget on the
# tile pin, which takes half the period as the port's own budget does, so at
# the functional clock the two would leave nothing for the wire between them.
# So in functional mode and in the flow the setup of the paths from the scan
# inputs is left out and their hold is kept. The chain outputs carry nothing
# that the function reads, so their setup is left out there too. Shift mode
# times them all at the shift clock. The chain from one tile of a pair into
# the other has no exception: the tiles' models cannot see that a low scan_en
# blocks a chain input, so that link keeps its setup in every mode.
if {$mode in {func flow}} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# gatesyn script for one level at the slow corner; tools.mk sets its environment

set design $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units, so macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set lefs $::env(SYNTH_LEFS)
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low $::env(SYNTH_TIE_LOW) -high $::env(SYNTH_TIE_HIGH) -per_port

# Sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(VERILOG_FILES)

# Registers
# Registers keep their names, places and polarity so that sign-off's register
# check and the equivalence check pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

# Results
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_register_record $out/registers.tsv
write_netlist $out/$design.v

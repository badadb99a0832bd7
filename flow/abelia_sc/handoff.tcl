# Hand-off views of the final top, one corner a session
#
# The timing model is written from the constraints without the driving cell,
# which would otherwise be counted into every arc of the model.

set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_FINAL)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOP_SPEF)

write_timing_model -library_name abelia_sc_$corner $out/abelia_sc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abelia_sc.lef
    write_verilog $out/abelia_sc.v
}

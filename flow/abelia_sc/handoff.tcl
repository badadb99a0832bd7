# Hand-off views of the final top, one corner a session
#
# The timing model is written from the constraints without the driving cell,
# which would otherwise be counted into every arc of the model, and in their
# mode model, which keeps the setup of the scan ports. A port whose setup is
# false-pathed loses its setup arc in the model.

set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_FINAL)

# The chain budgets on the tile pins take the tile's insertion at this
# corner's role.
set ::clock_tree_built 1
set SIGNOFF_ROLE $corner
set SIGNOFF_MODE model
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOP_SPEF)

write_timing_model -library_name abelia_sc_$corner $out/abelia_sc_$corner.lib

# The netlist leaves out the cells that only fill rows (filler, decap and
# tap cells), as a netlist for timing and simulation does; the GDS has them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abelia_sc.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
                lappend physical $name
            }
        }
    }
    write_verilog -remove_cells $physical $out/abelia_sc.v
}

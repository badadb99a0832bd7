# Tile power grid: M1 and M2 rails under the rows, M5 straps as the tile's supply pins

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The top lands its vias on the M5 straps, so the straps run the full height
# and are wide enough that the drop between landings 20 um apart stays small.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(TILE_STRAP_WIDTH) -spacing $::env(TILE_STRAP_SPACING) \
    -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

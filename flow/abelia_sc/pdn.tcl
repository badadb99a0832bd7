# Power grid of the top: an M8/M9 mesh over the whole die, landing on the
# tiles' M5 straps and on the SRAM stacks' own M5/M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and standard cells
# M8 and M9 carry nothing else, so both are filled with straps of the
# layers' greatest width (2 um) at the least spacing for it, a VDD and VSS
# pair every 6 um. The SRAM column draws about 74 mW in 0.004 mm2 at sign-off's
# count, and a sparser mesh (pairs every 9.6 um on M8 and 38.4 um on M9) left
# 8% of drop there from the bumps. The M8 pitch also sets the landing pitch on
# every strap below it, within the tiles' 20 um and the SRAMs' 10 um. Vias
# above M6 get a cut pitch of their own, because the generator's default
# breaks the cut spacing rules there. The stacks from M5 to M8 keep to two
# rows of cuts, so that their landings on M6 and M7 leave those layers to the
# signals; a stack carries only a few tens of uA.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# The tile's M5 straps are its supply pins, and the mesh drops onto them
# through stacked vias wherever an M8 strap crosses.
define_pdn_grid -macro -cells road_tile -name tiles -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2

# SRAM stacks
# Each SRAM draws many times a tile's current density, so it gets its own
# dense straps: M5 across its M4 rails, M6 to tie them, and M7 up to the
# mesh, each at the widest or closest that its layer's rules allow. A direct
# M5 to M8 stack would meet the M6 straps of the other supply. A halo of
# 0.5 um keeps the core grid's stacks off the SRAM grid's M7 straps at the
# stacks' ends.
define_pdn_grid -macro -cells fakeregfile_64x64 -name srams -voltage_domains CORE -grid_over_boundary -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.544 -spacing 0.096 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.256 -pitch 2.0 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch {0.114 0.114}

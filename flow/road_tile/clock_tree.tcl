# Tile clock tree: wire values for the clock before the tree is built

# The clock is routed on M4 and M5, while the platform estimates clock wires
# at about 51 ohm/um. M5 has 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

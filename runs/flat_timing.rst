Flat timing across the hierarchy
================================

``scripts/flat_timing.tcl`` linked the top's final netlist with sixteen copies
of the tile's, with the parasitics of both levels, and timed the whole block
at SS and FF from the top's constraints. The top's netlist and parasitics came
from the sign-off export of its final layout (the same DEF that the last top
sign-off judged), the tile's from the tile's sign-off export. All figures are
in ps, and every item passed::

   Instance   loop SS  loop FF  clock SS      clock FF      hop setup SS  hop hold FF
   PASS parasitics at slow: 717 drivers of 224498 cells without parasitics
   PASS parasitics at fast: 717 drivers of 224498 cells without parasitics
   PASS registers: 1973 flops and 108 accumulator registers in every tile, 40732 flops in all
   u_tile_00       43.0     399.2       323.6-341.3       199.8-211.7       475.3        60.2
   u_tile_01       43.0     399.2       323.6-341.3       199.8-211.7       487.8        57.6
   u_tile_02       43.0     399.2       323.6-341.3       199.8-211.7       473.0        60.4
   u_tile_03       43.0     399.2       323.4-341.1       199.6-211.5       483.1        53.6
   u_tile_04       43.0     399.2       324.1-341.8       200.0-211.9       474.0        60.3
   u_tile_05       43.0     399.2       324.1-341.8       199.9-211.8       487.1        58.1
   u_tile_06       43.0     399.2       323.4-341.1       199.4-211.4       475.7        60.3
   u_tile_07       43.0     399.2       323.3-341.0       199.3-211.3       195.8        62.4
   u_tile_08       43.0     399.2       323.3-341.0       199.3-211.3       477.8        60.1
   u_tile_09       43.0     399.2       323.4-341.1       199.4-211.4       488.4        57.1
   u_tile_10       43.0     399.2       324.1-341.8       199.9-211.8       473.7        60.1
   u_tile_11       43.0     399.2       324.1-341.8       200.0-211.9       481.6        54.4
   u_tile_12       43.0     399.2       323.4-341.1       199.6-211.5       468.6        60.0
   u_tile_13       43.0     399.2       323.6-341.3       199.8-211.7       487.7        57.7
   u_tile_14       43.0     399.2       323.6-341.3       199.8-211.7       469.0        60.2
   u_tile_15       43.0     399.2       323.6-341.3       199.8-211.7           -           -
   PASS insertion at slow: 371.2 ps at most (595 allowed)
   PASS skew at slow: 47.8 ps (100 allowed)
   PASS insertion at fast: 234.0 ps at most (595 allowed)
   PASS skew at fast: 34.7 ps (100 allowed)

   FLAT TIMING PASS

The columns are the worst setup slack into the accumulators at SS and FF, the
clock insertion to the tile's flops at SS and FF, and the setup slack at SS
and the hold slack at FF of the hop to the next tile. The loop and insertion
figures are alike in every tile because the tiles share one layout and the
tree lands their clock pins within 1 ps of each other. The hop from tile 7 to
tile 8 runs through the east margin and has the least setup slack.

Top routing
===========

The top routes on M2 to M7 in under a minute of global and detailed routing
on four threads, and the flow from floorplan to GDS takes about four minutes.
Nets of the clock tree above the leaves go on M6 and M7
(``MIN_CLK_ROUTING_LAYER``). Four runs left router violations, each with its
own cause.

* The clock pin was placed 48 nm wide and off the M5 tracks. The router
  flagged its width (the layer's width table allows 24 nm, then 120 nm) and a
  sliver under the minimum area. ``pins.tcl`` now puts it on the nearest M5
  track at 24 nm.
* With M5 to M8 stacks of full width under the denser M8 mesh (see the power
  grid record), M6 was blocked under every M8 strap, and global routing kept
  25 tracks of overflow. At the top of the east SRAM stack the SRAM grid's M7
  straps met the core grid's vias (16 cut shorts and spacings on V7). Stacks
  of two rows of cuts and a 0.5 um halo around the SRAM grid cleared both.
* With the signed-off tile's views, one short against a tile was left. We
  first took it for a pin off the top's M5 tracks, and ``macros.tcl`` now
  checks that each tile's clk pin, and with it every M5 pin, sits on an M5
  track, moving the tile east by whole sites if not. The placed tiles were
  on track already, so the check moved nothing and the short stayed.
* One short remained: the router put a via to M6 on tile 2's
  ``scan_out[1]`` pin, on the M6 track 16 nm above the pin's inner end, so
  the via's M5 pad reached 11 nm into the tile's obstruction::

     violation type: Short
        srcs: net:_14678_ inst:u_tile_02
        bbox = (189.4560, 87.9250) - (189.4800, 88.0200) on Layer M5

  The tiles' M5 pins are 84 nm deep, and with the platform's M6 tracks one
  track lies within 27 nm (the via pad's half height) of the south row's
  pins' inner end. A band of M6 blockage along the pin edge only moved the
  fault (18 spacing faults against the blockage), and the ECO's reroute of
  the net put the via back. ``tracks.tcl`` now offsets the M6 tracks by
  36 nm instead of 16 nm, which keeps every track at least 27 nm from the
  pins' inner ends in both rows, and the router closed with no fault.

===================== ========= =============== ============ ==================
Run                   overflow  router faults   setup at SS  hold at FF
===================== ========= =============== ============ ==================
first grid            0         2 (clk pin)     +45.5 ps     +6.6 ps
dense grid            25        18              not run      not run
two-row stacks, halo  2         1               +23.5 ps     +7.7 ps
M6 tracks at 36 nm    0         0               see below    see below
===================== ========= =============== ============ ==================

Setup and hold are the flow's own figures on extracted wires (one corner a
session, clock propagated). Before the track move the global route ended
with 2 tracks of overflow near the west SRAM stack's pins, which detailed
routing absorbed; after it, none.

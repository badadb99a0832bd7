Release 1.1 at 800 ps
=====================

Commit 8c9fd85 sets the functional period of both levels to 800.0 ps. The
tile's chain budgets follow at half the period (400 ps), and the top's port
budgets stay at 400 ps in and 355 ps out from the mean clock arrival. Before
anything is rebuilt, we timed the layouts of release 1.1 under the new
constraints, to see which paths miss the clock and by how much. The layouts
are those of the clean run at commit be5cb49 (sign-off's exports of that
build: netlists, SS and FF parasitics, and the tile's Liberty views for the
top). Only static timing was run, in functional mode with propagated clocks,
at SS for setup and at FF for hold. All figures are in ps.

Setup and hold
--------------

The figures at 888.8 ps are sign-off's own for the two levels and flat
timing's for the whole block, all from the same build. Every one of them
was positive, so no endpoint failed.

====== ========== ========== ========== ======== =========== ======== ========== ========
Level  WNS        TNS        Failing    WNS      TNS         Failing  Hold       Hold
       888.8 ps   888.8 ps   888.8 ps   800 ps   800 ps      800 ps   888.8 ps   800 ps
====== ========== ========== ========== ======== =========== ======== ========== ========
tile   +25.5      0          0          -63.3    -6,254.4    181      +10.9      +10.9
top    +36.1      0          0          -52.7    -8,959.0    379      +10.1      +10.1
flat   +25.5      0          0          -63.3    -108,501.9  3,261    +9.0       +9.0
====== ========== ========== ========== ======== =========== ======== ========== ========

Setup is at SS and hold at FF. The worst path of each level loses exactly
the 88.8 ps of the period change, since the layouts, and with them the clock
tree and every path, are those that passed at 888.8 ps. Hold does not depend
on the period here, since no hold budget does, and it stays positive at
every level.

Failing endpoints by class
--------------------------

``scripts/endpoint_classes.tcl`` put each failing endpoint into the class of
its worst path. The total is the sum of the class's negative slacks.

=============== ===== ========= ======== ===============================================================
Class           Level Endpoints Worst    Worst path
=============== ===== ========= ======== ===============================================================
accumulate loop tile  22        -51.0    ``tree_first`` to ``u_positive.energy[20]``
adder tree      tile  44        -55.6    ``g_lane[4].u_lane.product_negative`` to ``u_negative.tree_energy[14]``
lane product    tile  84        -63.3    ``g_lane[2].u_lane.test_offset[2]`` to ``g_lane[2].u_lane.product[21]``
rest            tile  31        -45.8    ``u_seed_store.seed_phi[0]`` to ``g_lane[1].u_lane.test_claim``
phi divider     top   111       -52.7    ``u_phi_divider.remainder_8[2]`` to ``u_phi_divider.remainder_9[16]``
ports           top   77        -49.9    ``cl_data[102]`` to ``u_cluster_input.cl_ready``
rest            top   191       -47.4    ``u_seed_picker.g_strip[6].head_entry[0]`` to ``u_seed_picker.seed_data[11]``
accumulate loop flat  352       -51.0    ``u_tile_06/tree_first`` to ``u_tile_06/u_positive.energy[20]``
adder tree      flat  704       -55.6    ``u_tile_02/g_lane[4].u_lane.product_negative`` to ``u_tile_02/u_negative.tree_energy[14]``
lane product    flat  1,344     -63.3    ``u_tile_02/g_lane[2].u_lane.test_offset[2]`` to ``u_tile_02/g_lane[2].u_lane.product[21]``
phi divider     flat  111       -52.7    as at the top
ports           flat  63        -42.2    ``cl_data[102]`` to ``u_cluster_input.cl_ready``
rest            flat  687       -47.4    as at the top
=============== ===== ========= ======== ===============================================================

The flat design fails at sixteen times the tile's endpoints (2,896) plus
the top's, less 14 input ports. Its port budgets count from the mean clock
arrival over all 40,732 flops, which the tiles' earlier clock pulls down, so
the inputs gain some 7.7 ps against the top alone.

Hold at FF has no failing endpoint at any level. The worst are +10.9 at the
tile, +10.1 at the top and +9.0 flat (``cl_data[165]`` into
``u_cluster_input.head_beat[165]``), as at 888.8 ps.

No SRAM path fails at the top, and no port path fails at the tile, whose
chain budgets shrank with the period. At the tile the rest are the road test
into the lanes' ``test_*`` registers (24) and the result chain in
``u_result`` (7). At the top they are the seed picker (82, worst -47.4), the
satellite streamer (98, worst -47.3), the strip writer (10, worst -21.7) and
one register of the event control (-5.8).

Accumulate loop
---------------

The loop's worst path starts at the clear (``tree_first``), not at the sums.
Taken alone, from a sums register to a sums register, the loop has 20
failing inputs of 108 per tile, the worst at -37.4 (``u_positive.energy[0]``
to ``u_positive.energy[20]``). Flat timing gives the same loop slack at
every instance, -51.0 at SS against +37.8 at 888.8 ps, and +311.2 at FF.
The clock is the one of release 1.1, since the period does not move it:

=========== ============ ================ ============ ================
Instance    Loop at SS   Clock at SS      Loop at FF   Clock at FF
=========== ============ ================ ============ ================
u_tile_00   -51.0        327.0 to 344.6   +311.2       202.6 to 214.2
u_tile_01   -51.0        327.1 to 344.7   +311.2       202.7 to 214.3
u_tile_02   -51.0        327.6 to 345.1   +311.2       203.0 to 214.6
u_tile_03   -51.0        327.5 to 345.1   +311.2       202.9 to 214.5
u_tile_04   -51.0        325.3 to 342.9   +311.2       201.3 to 212.9
u_tile_05   -51.0        325.4 to 342.9   +311.2       201.2 to 212.8
u_tile_06   -51.0        324.9 to 342.5   +311.2       200.9 to 212.5
u_tile_07   -51.0        324.9 to 342.4   +311.2       200.8 to 212.4
u_tile_08   -51.0        324.9 to 342.5   +311.2       200.9 to 212.5
u_tile_09   -51.0        324.9 to 342.5   +311.2       200.9 to 212.5
u_tile_10   -51.0        325.4 to 343.0   +311.2       201.3 to 212.9
u_tile_11   -51.0        325.3 to 342.9   +311.2       201.3 to 212.9
u_tile_12   -51.0        327.6 to 345.1   +311.2       203.0 to 214.6
u_tile_13   -51.0        327.6 to 345.2   +311.2       203.1 to 214.7
u_tile_14   -51.0        327.2 to 344.7   +311.2       202.7 to 214.3
u_tile_15   -51.0        327.0 to 344.6   +311.2       202.6 to 214.2
=========== ============ ================ ============ ================

Over all 40,732 flops the insertion runs from 311.1 to 361.2 at SS (skew
50.2) and from 200.7 to 226.9 at FF (skew 26.2), well inside the 595 and
100 limits. Flat timing's lines::

   clock at SS: 40732 flops, insertion 311.1 to 361.2 ps, skew 50.2 ps; worst setup -63.3 ps, worst hold 26.7 ps
   FAIL setup at SS: -63.3 ps
   FLAT TIMING FAIL (17 items)

   clock at FF: 40732 flops, insertion 200.7 to 226.9 ps, skew 26.2 ps; worst setup 141.7 ps, worst hold 9.0 ps
   FLAT TIMING PASS

The 17 failures at SS are the 16 loops and the block's worst setup. The hop
setup fell by exactly 88.8 at every instance (the least, at u_tile_07, from
217.6 to 128.8), and every chain input and hop hold still passes.

Where the time goes
-------------------

The accumulate loop, planned as the path that sets the clock, is not the
worst path at 800 ps. The lanes' multiplier (-63.3) and the adder tree in
front of the accumulator (-55.6) both miss by more, and at the top the
divider's restoring stages (-52.7) and the cluster input's ready path (-49.9)
do as well. Every one of these classes must gain at least its own miss for
the new period, so the loop cannot be closed on its own. The tile's summary
line::

   road_tile setup at SS, 800.0 ps: worst -63.3 ps, total -6254.4 ps, 181 failing endpoints
   loop alone: 20 of 108 sums inputs failing, worst -37.4 ps, u_positive.energy[0]$_SDFF_PP0_/QN to u_positive.energy[20]$_SDFF_PP0_/D

Commands
--------

The build folder is a link to an empty folder, and the exports are read in
place::

   export CLASS_EXPORTS=/var/cache/abelia-clean11/signoff TILE_VIEWS=/var/cache/abelia-clean11/road_tile/views
   CLASS_LEVEL=road_tile CLASS_CORNER=SS sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl
   CLASS_LEVEL=abelia_sc CLASS_CORNER=SS sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl
   CLASS_LEVEL=road_tile CLASS_CORNER=FF CLASS_CHECK=hold sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl
   CLASS_LEVEL=abelia_sc CLASS_CORNER=FF CLASS_CHECK=hold sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl

   C=/var/cache/abelia-clean11/signoff
   FLAT_CORNER=slow FLAT_DIR=build/checks/flat_timing_800 TOP_NETLIST=$C/abelia_sc/layout/final.v \
     TILE_NETLIST=$C/road_tile/layout/final.v TOP_SPEF=$C/abelia_sc/parasitics/SS.spef \
     TILE_SPEF=$C/road_tile/parasitics/SS.spef sta -threads 1 -no_splash -exit scripts/flat_timing.tcl
   (the same with FLAT_CORNER=fast and the FF files)

   CLASS_LEVEL=flat CLASS_CORNER=SS CLASS_SPEF=build/checks/flat_timing_800/slow.spef sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl
   CLASS_LEVEL=flat CLASS_CORNER=FF CLASS_CHECK=hold CLASS_SPEF=build/checks/flat_timing_800/fast.spef sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl

The levels took 25 s (tile) and 70 s (top), flat timing about 10 minutes a
corner in 3.6 GB, and the flat classes 6 minutes a run in 3.4 GB.

Not checked
-----------

Only functional mode was timed, at SS and FF. Shift mode, TT, slew,
capacitance, fanout, the port skew and every other sign-off check were not
run. The top was timed against the tile's Liberty views as release 1.1 wrote
them and the SRAM's typical-only view, so its figures are estimates, as in
sign-off. At both levels the SS and FF parasitics that sign-off exported
are the same file, byte for byte, so the FF figures carry the same wiring
as SS. The timer here is sta, whose mean clock arrival counts the macros'
clock pins, where sign-off's does not. Its hold figures still match
sign-off's (+10.879 and +10.065) to 0.1 ps, and its worst setup at each level
is exactly 88.8 below sign-off's at 888.8 ps.

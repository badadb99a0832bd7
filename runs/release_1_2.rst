Release 1.2
===========

Release 1.2 is a 1.25 GHz speed grade of release 1.1: the same function and
outlines, signed off with a functional period of 800 ps at SS instead of
888.8 ps. The chip still runs the block at 888.8 ps, where every functional
path now has 88.8 ps in hand. The RTL is unchanged (frozen at commit
8f2e1e0); the testbench, its cases and the specification's limits are those
of release 1.1.

Release 1.1 at 800 ps
---------------------

Before anything was rebuilt, the layouts of release 1.1 were timed under the
800 ps constraints (record *Release 1.1 at 800 ps*). Setup at SS failed at
every level: the tile by 63.3 ps (181 endpoints, led by the lane multiplier
and the adder tree), the top by 52.7 ps (379, led by the phi divider) and the
flat block by 63.3 ps. The accumulate loop missed by 51.0 ps in every
instance. Hold, insertion and skew did not change.

What closed 800 ps
------------------

Only the constraints' period was changed first (commit 8c9fd85). Synthesis
reads the constraints, so it mapped both levels for 800 ps, and the flow's
repair after the tree, which may use SLVT cells, did the rest. The tile
closed at once::

   road_tile slack setup/func/SS  +18.4 ps, hold/func/FF +10.4 ps   (sign-off, slack and sdc only)

At the top four paths still failed, all from the scan inputs of the north
row's first pair into tile 8::

   fail setup/func/SS: -0.018662 ns (at least 0), scan_in[16] to u_tile_08/scan_in[0]; 4 of 25160 endpoints miss

The top's scan inputs sat with the streams at the foot of the west column,
and the path to tile 8, at the far end of the north row, took nine buffers
and 222 ps of wire. The tiles' models time a scan input at the functional
clock like any other input. Each pair's four scan inputs now sit on the die
edge beside the even tile that they enter (commit 95c3987), and the top met
800 ps with +21.1 ps.

Sign-off's port-buffer check then failed on ``sc_ready``: the repair after
placement had rebuilt the logic behind its port buffer and dropped the
buffer. The data ports' nets are now kept as they are from that repair on
(commit 9b45f3d, ``flow/abelia_sc/port_buffers.tcl``).

No RTL change was needed, so the RTL freeze stands.

Chain budgets at both ends
--------------------------

The review of release 1.1 found that the chain's 35 ps minimum was held only
at the receiving tile's inputs (design review, Release 1.1 review). Three
ways of holding it at both ends were built and counted with ``make
hold-census`` on the working build, tile and top from RTL to the top's ECO:

==================================================== ======== ======= ===============================
Change                                               Tile     Top     What the hold buffers were
==================================================== ======== ======= ===============================
output minimum 40 ps; tile view's chain-input hold   390      2,535   384 behind the tile's outputs,
raised to the tile's insertion plus 35 ps                             669 into tile pins at the top
output minimum 32 ps; view raised to insertion plus  158      2,791   155 behind the outputs, 772
27 ps                                                                 into tile pins
output minimum held by sign-off only; the top's      22       3,520   542 placed before the tree,
driven chain inputs get the budget on the tile pins                   1,712 by the padding after
                                                                      global routing
as above, no hold repair before the tree             22       2,742   1,469 by the padding
as above, no hold margin after global routing        22       1,441   done in the ECO stage
==================================================== ======== ======= ===============================

Both of the first two forms spent hundreds of hold buffers on paths that
met the budget already. The flow's hold repair keeps a margin of 5 ps and,
after global routing, pads every end that meets hold narrowly. With an
output budget, every chain output became such an end: 147 of the tile's 155
output buffers went in after global routing, on outputs that met the budget.
At the top, the raised view made every tile-to-tile hop a narrow end, and
its 5% derates on the two tiles' clock paths and on the tile's own arc took
another 10 ps or so from hops between the trunk's branches. Of the 772
buffers, about 430 went into tiles 4 and 12, which take the chain from across
the trunk, and about 235 into tile 0's satellite inputs, which the streamer
drives.

The form that was kept:

* The tile's chain outputs have a minimum output delay of 32 ps (commit
  c0a487b). The output's hold check adds the 8 ps of hold uncertainty, so the
  layout must give each output 40 ps: the next tile's 35 ps and 5 ps for the
  difference between the tiles' mean arrivals, with no credit for the
  channel wire. Sign-off holds it; the flow keeps 0 ps, since its repair
  would pad the outputs, which meet it without repair (earliest 59 ps).
* The top's constraints put the tile's chain budget, 35 ps to half the
  period after the mean clock arrival, on the pins of the chain inputs that
  the top drives: tile 0's satellite inputs and the even tiles' scan inputs
  (commit b434895). These delays take the place of the tile model's own
  checks on those pins. A scan input keeps its hold but not its setup
  outside shift mode: the top's scan port takes half the period as well,
  and a scan flop takes its scan input only while ``scan_en`` is high (the
  library's function of SDFH, ``(!D * !SE) + (!D * !SI) + (SE * !SI)``,
  does not depend on SI with SE low).
* The tile's view is written as before, so tile-to-tile hops are timed at
  the top by the view, and flat timing checks every chain input against
  35 ps after its own tile's mean.

The top's hold repair was changed with it (commit 735f895). The repair
after placement runs on an ideal clock, where hold means nothing, and put
542 hold buffers into the placement; it now repairs setup only. The repair
after global routing keeps no hold margin, so it no longer pads ends that
meet hold: with the margin it placed 1,469 buffers for 13 failing ends. The
ECO stage repairs hold on the extracted wires, as before, and at the first
run of this form it placed 175 buffers for 154 ends; sign-off then gave
+23.0 ps of setup at SS and +2.6 ps of hold at FF.

Each level's sign-off was seen to fail once on a case that asks for more
than the layout gives (``tests/cases/budgets``), on the working build of
commit 735f895::

   road_tile_output_short  fail output_hold/func/FF: -0.018871 ns (at least 0), g_lane[3].u_lane.sat_out_data[33]$_SDFF_PP0_/QN to sat_out_data[138]; 383 of 396 endpoints miss
   abelia_sc_input_short   fail hold/func/FF: -0.026274 ns (at least 0), u_satellite_streamer.sat_seed[3]$_SDFF_PP0_/QN to u_tile_00/sat_in_seed[3]; 302 of 25160 endpoints miss

The tile's case holds the outputs to 70 ps, where the earliest changes
59 ps after the mean clock arrival. The top's case holds the inputs that it
drives to 90 ps; at 60 ps the case still passed, since the earliest of them
arrives 72 ps after the mean.

Flat timing, reading the tiles' own netlists, stopped with a segmentation
fault in the timer on the first full build of this form, once the top's
constraints set delays on what were now a module's pins. The constraints
set the tile-pin budgets only where the tiles are cells (commit 8a8fa08);
flat timing checks the budget itself. Flat timing then failed at SS by
-143.8 ps on a path from a scan port: the exception on the scan inputs'
setup named the tile pins, which flat timing does not have. It now covers
every path from the scan ports outside shift mode (commit 4334c57), and flat
timing passed with +18.4 ps, the tile's own worst path.

The grade's period
------------------

The design descriptions give ``target_ns`` = 0.8, which sign-off's ``sdc``
check holds: a copy with 0.79 ns failed it (``fail target/clk: 0.8 ns (at
most 0.79), the shortest period of any mode, against the design's
target_ns``). A ``[[timing.clock]]`` entry for ``clk`` at 0.8 ns in the
project's configuration was tried first, but the limits name ``clk``
themselves and their entry binds first: a copy with 0.79 ns there did not
fail on the period. Those entries were taken out (commit d9f0b5d).

Results
-------

One run of ``make signoff`` at commit 4334c57, from a fresh clone whose
``build/`` was a link to an empty folder, built both levels from RTL to GDS,
ran the top's ECO stage, signed off both levels with every check (DRC
included, ``--record``), and ran the floorplan check, every project check and
the hold-buffer census. Thread counts were the Makefile's defaults: 8 for the
tile's flow, 4 for the top's flow and 12 jobs for sign-off. It started at
22:17 and ended at 23:47 UTC (90 minutes)::

   SIGNOFF PASS road_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS abelia_sc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS          (tile and top)
   PASS scan_shift_road_tile: SCAN SHIFT PASS (road_tile, 4 chains, 1973 flops)
   PASS scan_shift_abelia_sc: SCAN SHIFT PASS (abelia_sc, 40 chains, 40732 flops)
   PASS reset_xcheck: XCHECK PASS
   PASS flat_timing_slow: FLAT TIMING PASS
   PASS flat_timing_fast: FLAT TIMING PASS
   PASS slvt_share: SLVT CHECK PASS
   PASS ir_split: IR SPLIT PASS
   whole block (16 x road_tile + abelia_sc)
     total                     22       2222   2574
   make signoff passed

Three earlier clean runs were stopped, each when a run on the working build
of the same constraints showed that it would fail: the one at commit
53d0689 when the census gave 390 hold buffers in the tile, the one at
e9079fc when flat timing stopped with the segmentation fault, and the one
at cc2dd96 when flat timing missed setup at SS by 143.8 ps. The tile had
passed sign-off in the last two.

Lines of sign-off's reports from that run (``build/signoff/*/report.json``)::

   road_tile slack setup/func/SS        0.018409 ns (at least 0), g_lane[0].u_lane.test_offset[1]$_SDFF_PP0_/QN to g_lane[0].u_lane.product[22]$_SDFF_PP0_/D
   road_tile slack hold/func/FF         0.010356 ns (at least 0), u_result.res_out_data[2]$_SDFF_PP0_/QN to g_lane[0].u_lane.product_et[9]$_SDFF_PP0_/SI
   road_tile slack output_hold/func/FF  0.019129 ns (at least 0), g_lane[3].u_lane.sat_out_data[33]$_SDFF_PP0_/QN to sat_out_data[138]
   road_tile power total                2.847 mW on the run test=workload,seed=1, mode func, corner TT
   road_tile ir drop/VDD                0.38829 % (at most 0.8), 2.72 mV at clkbuf_0__02005_ (1.296, 31.05)
   abelia_sc slack setup/func/SS        0.023479 ns (at least 0), sc_ready to u_output_buffer.sc_data[56]$_SDFFE_PP0P_/D
   abelia_sc slack hold/func/FF         0.007178 ns (at least 0), u_strip_writer.g_bank[0].g_strip[7].g_entry[1].bank_entry[27]$_SDFF_PP0_/QN to u_strip_writer.g_bank[1].g_strip[7].g_entry[0].bank_entry[31]$_SDFF_PP0_/SI
   abelia_sc slack setup/shift/SS       1.5992 ns (at least 0), scan_in[15] to u_tile_06/scan_in[3]
   abelia_sc power total                134.4 mW on the run test=workload,seed=1, mode func, corner TT
   abelia_sc ir drop/VSS                1.5661 % (at most 1.7), 11 mV at u_strip_ram_0.u_regfile (6.34, 16.08)

The tile's chain outputs change 59.1 ps after the mean clock at the
earliest, 19.1 ps more than the 40 ps that their check asks for. The top's
shift setup is now the path from a scan port into a tile pin, held to the
tile's half-period budget (5 ns) behind the port's 3 ns.

Before and after, against the clean run of release 1.1 at commit be5cb49:

===================================== ====================== ======================
Figure                                Release 1.1 (888.8 ps) Release 1.2 (800 ps)
===================================== ====================== ======================
Setup at SS, tile / top / flat        +25.5 / +36.1 / +25.5  +18.4 / +23.5 / +18.4
Accumulate loop at SS, every instance +37.8                  +22.2
Accumulate loop at FF, every instance +400.0                 +354.5
Hold at FF, tile / top / flat         +10.9 / +10.1 / +9.0   +10.4 / +7.2 / +7.2
Insertion at SS / FF (ps)             361.2 / 226.9          362.6 / 224.4
Skew at SS / FF (ps)                  50.2 / 26.2            41.5 / 24.3
Chain input at FF, earliest (ps)      44.9                   54.0
SLVT share, tile / top                7.5% / 3.8%            10.4% / 4.2%
Cells synthesized, tile / top         10,177 / 21,266        10,683 / 21,783
Cells placed, tile / top              11,358 / 31,211        11,879 / 31,863
Cell area, tile / top (um2)           1,708.7 / 5,434.7      1,756.9 / 5,506.0
Utilization, tile, floorplan / final  58% / 61.5%            58% / 63.2%
Utilization, top, final               68.7%                  68.7%
Power at TT, tile / top (mW)          2.519 / 122.5          2.847 / 134.4
Leakage at TT, tile / top (mW)        0.0130 / 1.055         0.0186 / 1.056
Energy per cycle, tile / top (pJ)     2.239 / 108.9          2.278 / 107.5
IR drop VDD, top + tile               1.30% + 0.31%          1.40% + 0.39%
IR drop VSS, top + tile               1.46% + 0.29%          1.57% + 0.37%
Shift setup at SS, tile / top (ns)    +4.66 / +6.15          +4.68 / +1.60
Shift hold at FF, tile / top (ps)     +10.9 / +10.1          +10.4 / +7.2
Hold buffers, tile / top / block      30 / 2,239 / 2,719     22 / 2,222 / 2,574
===================================== ====================== ======================

The hold buffers of release 1.2 by class (``make hold-census``):

======================= ========= ========= ======
Class                   road_tile abelia_sc Block
======================= ========= ========= ======
scan hop                19        410       714
other input ports       3         450       498
into SRAM pins          0         658       658
into tile pins          0         500       500
from tile pins          0         53        53
functional              0         151       151
total                   22        2,222     2,574
======================= ========= ========= ======

The 500 buffers into tile pins hold the chain inputs that the top drives to
their budget: in flat timing the earliest of them arrives 81.9 ps after tile
0's mean early clock (``u_tile_00/sat_in_seed[6]``), where release 1.1 had
44.9 ps. The top's hold buffers vary by some hundreds between layouts of
the same constraints: the working build of commit 735f895 had 1,441, and
this run, whose only change in the top's constraints is the exception on
the scan ports, has 2,222.

Energy per cycle is power at TT times the period. It is within 2% of release
1.1's at both levels, so the power rose with the clock. The tile's SLVT share
rose from 7.5% to 10.4%, as the repair used more SLVT cells at the shorter
period, and stays far below 32%.

Per instance
------------

Flat timing's per-instance report of the clean run
(``build/checks/flat_timing/instances_SS.csv`` and ``instances_FF.csv``,
handed off as ``flat_instances_*.csv``), in ps. Insertion is the range over
the instance's flops, and the chain input is the earliest arrival after the
instance's mean early clock at FF, against its 35 ps budget:

========= ======== ======== ================ ================ =========== ===========
Instance  Loop, SS Loop, FF Insertion, SS    Insertion, FF    Input hold  Chain input
========= ======== ======== ================ ================ =========== ===========
u_tile_00 +22.2    +354.5   327.9 to 339.6   201.7 to 209.5   +73.1       81.9
u_tile_01 +22.2    +354.5   327.9 to 339.6   201.7 to 209.5   +47.1       54.9
u_tile_02 +22.2    +354.5   328.1 to 339.8   201.8 to 209.6   +44.4       54.8
u_tile_03 +22.2    +354.5   328.0 to 339.6   201.7 to 209.5   +47.2       55.1
u_tile_04 +22.2    +354.5   326.5 to 338.2   200.6 to 208.4   +42.1       56.0
u_tile_05 +22.2    +354.5   326.6 to 338.3   200.6 to 208.4   +47.1       55.0
u_tile_06 +22.2    +354.5   326.2 to 337.9   200.2 to 208.0   +45.0       55.3
u_tile_07 +22.2    +354.5   326.1 to 337.8   200.1 to 207.9   +47.2       55.0
u_tile_08 +22.2    +354.5   326.1 to 337.8   200.2 to 208.0   +55.6       58.6
u_tile_09 +22.2    +354.5   326.2 to 337.9   200.3 to 208.1   +47.0       54.9
u_tile_10 +22.2    +354.5   326.7 to 338.4   200.6 to 208.4   +44.1       54.7
u_tile_11 +22.2    +354.5   326.6 to 338.3   200.6 to 208.4   +47.0       55.0
u_tile_12 +22.2    +354.5   328.0 to 339.7   201.7 to 209.5   +39.8       54.0
u_tile_13 +22.2    +354.5   328.1 to 339.8   201.8 to 209.6   +46.9       54.9
u_tile_14 +22.2    +354.5   327.9 to 339.6   201.7 to 209.5   +44.6       55.1
u_tile_15 +22.2    +354.5   327.9 to 339.6   201.7 to 209.5   +47.0       55.0
========= ======== ======== ================ ================ =========== ===========

Every row passes. Tile 0's earliest chain input comes from the top's
streamer, behind a hold buffer, and every other instance's from its
neighbouring tile.

Hand-off
--------

``make views`` and ``make handoff-timing`` ran on the clean run's build, in
its clone at commit 332be8b, whose scripts and design files equal those of
4334c57 (00:00 to 00:12 UTC)::

   SCAN DESCRIPTION PASS (road_tile, 4 chains, 1973 bits)
   SCAN DESCRIPTION PASS (abelia_sc, 40 chains, 40732 bits)
   HANDOFF SDC PASS
   MANIFEST PASS
   PASS func SS, TT, FF; PASS shift SS, TT, FF; PASS func_888p8 SS, TT, FF

The hand-off SDC matched sign-off's worst slacks to 0.001 ps in both modes
at every corner, with all 9,188 register clock pins clocked. With the
functional file at the chip's 888.8 ps the worst setup was the 800 ps one
plus 88.8 ps at each corner (SS +112.3 ps against +23.5 ps), and hold was
the same path with the same slack.

Release run
-----------

``signoff run --release`` ran on the same build, with its own ``--out``
folder, for each level: the tile at commit 4334c57, with the clean run's
``runs/signoff.csv`` before commit 332be8b recorded it unchanged (23:07 to
23:34 UTC), and the top at commit 332be8b (23:24 to 00:27 UTC)::

   SIGNOFF PASS road_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_sc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not checked
----------------------

* The budget cases ran on the working build of commit 735f895, whose top
  differs from the clean run's in its hold buffers. They show each level's
  check failing; they were not run again on the clean build.
* The top's hold buffers vary by hundreds between layouts of nearly the
  same constraints: 1,441 on the working build of commit 735f895 and 2,222
  in the clean run, which leaves 278 below the limit of 2,500.
* The tile's 35 ps chain-input budget stays as release 1.1 derived it. The
  earliest arrival from a neighbouring tile at FF rose from 51.2 ps to
  54.0 ps, so the resized port registers did not call for a new derivation.

Release 1.1
===========

Release 1.0 spent some 13,800 delay cells, 7% of the block's cells, on hold
repair. Most of them sat behind the tile's chain inputs, which had a minimum
input budget of 0 ps, and on the scan hops of both levels. Release 1.1 takes
them out with constraints, scan stitching and flow settings alone. The RTL is
unchanged (frozen at commit 8f2e1e0), and so are the specification's limits.

Where the hold buffers were
---------------------------

``make hold-census`` (``scripts/hold_census.py``, described in
``scripts/README.rst``) counted the hold buffers of release 1.0 in the routed
netlists of the clean run at commit 9c689e3, by the path each one sits on:

======================= ========= ========= ======
Class                   road_tile abelia_sc Block
======================= ========= ========= ======
scan hop                76        2,407     3,623
chain input sat_in_data 371       0         5,936
chain input res_in_data 99        0         1,584
chain input other bits  41        0         656
other input ports       5         622       702
into SRAM pins          0         1,016     1,016
from tile pins          0         190       190
functional              0         47        47
total                   592       4,282     13,754
======================= ========= ========= ======

The block's count is the tile's times its sixteen instances, plus the top's.

Tile chain inputs
-----------------

With a minimum input delay of 0 ps, the tile was repaired for a hop with no
clock to output and no wire, which no placement can give. Flat timing at FF
(``scripts/flat_timing.tcl`` at commit 5e6b954, on the 9c689e3 build) now
reports, for each tile instance, the earliest arrival at its chain inputs
less the instance's mean early clock arrival, taken at the driver's output so
that the channel wire counts as zero. On release 1.0, with its hold buffers
still in place:

* from a neighbouring tile: 52.5 to 55.3 ps, least 52.8 ps at
  ``u_tile_10/sat_in_data[268]``, launched by ``u_tile_09``'s port register
  behind its lane's clock gate, through QN, an inverter and the output
  buffer. The neighbours' port registers were within 0.4 ps of each other.
* from the top: 47.1 ps into ``u_tile_00/sat_in_data[212]`` and 52.5 ps into
  ``u_tile_14/scan_in[2]``, both behind the top's own hold buffers.

The tile's chain inputs, ``scan_in`` included, were first given a minimum
budget of 40 ps (commit 43d9e22), 12.8 ps below the least tile-driven
arrival. On the first full build with it, flat timing at FF failed on one
input that the top drives::

   FAIL u_tile_00 chain input arrival at FF: 38.9 ps after the mean early clock at u_tile_00/sat_in_kind[0], from _28568_ (40 allowed)

The top repairs hold against the tile's view, which asks only for what the
tile's own paths need, so nothing at the top aims at the budget. The budget
was lowered to 35 ps (commit be5cb49), which keeps 17.8 ps of margin below
the least tile-driven arrival and stays below what the top gave. The
derivation stands beside the constraint in ``constraints/road_tile.sdc``.
The tile's port table in ``signoff/road_tile.toml`` allows a ``-min`` of
35 ps on every port and holds ``rst_n`` and ``scan_en`` to 0. Flat timing
checks every chain input of every instance against the budget at SS and
FF, those that the top drives (``u_tile_00``'s satellite inputs and the
even tiles' ``scan_in``) included, so a build in which the top falls short
fails ``make signoff``.

Scan hops
---------

A scan hop is a flop's QN wired to the next flop's SI. Its hold slack is the
clock to QN less the SI hold time, the 8 ps uncertainty and the capture
clock's lead, and the derates count on every part of the two clock paths
that they do not share. Between two clock leaves that part is most of the
tree, some 25 ps at FF. In this path on release 1.0's clock tree (two flops
under different leaves, ordered in a trial described below), the launch clock
is early and the capture late, and reconvergence credits only 9.7 ps::

   214.68   clock network delay (propagated)
    25.92   u_config_regs.g_edge[1].edge_value[0]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
   249.91   clock network delay (propagated)
     8.00   clock uncertainty
    -9.72   clock reconvergence pessimism
     4.78   library hold time
   -12.30   slack (VIOLATED)

Under one leaf the whole clock path up to the leaf buffer is shared, and a
hop needs no delay. Release 1.0 stitched each chain through a column of the
placement, west half down and east half up, by location alone. In the clean
run's database that order put 2,808 of the top's 9,156 hops on one clock net.

``flow/scripts/scan_restitch.tcl`` now runs after the clock tree, before the
hold repair, at both levels. It follows each chain from its ``scan_in``, keeps
its flops, length and ports, groups the flops by the clock net at their CLK
pin and stitches each group in one run, the nearest group next, each group
walked by nearest neighbour. Buffers that fed only an old hop are removed.

Four orders were tried on release 1.0's top after its clock tree, with the
buffers that served only old hops removed, and timed at FF with placement
estimates, from working copies of the script before commit b310b51. The
last column is the block's worst hold at FF:

=============================================== ========= ============= ============
Order                                           Hop wire  SI ends under Worst hold
                                                um        20 ps         ps
=============================================== ========= ============= ============
by location, as stitched (with its hold cells)  20,055    5,588         +6.8
by falling clock arrival, leaf by leaf          57,809    452           +1.7
by arrival in bands of 3 ps, nearest neighbour  17,548    4,709         -12.3
one leaf at a time, nearest leaf next           22,137    991           -14.7
=============================================== ========= ============= ============

Mixing leaves within a band lost the reconvergence credit, however small the
spread of arrivals. Keeping each leaf together did most of the work, and
ordering the leaves by falling arrival saved little more for 2.6 times the
wire. The last order was kept: 19 SI ends below 0 ps before repair, for 10%
more hop wire. On release 1.0's tile after its clock tree, the same script
gave 1,840 of 1,969 hops on one clock net, for 3,703 um of hop wire instead
of 2,952.

Delay cells and two traps
-------------------------

The platform bars every ``*xp*`` cell, the kit's HB delay cells among them,
so release 1.0 built up each hold delay from buffers: four or five for the
55 ps at an SRAM input. Hold repair after the clock tree may now use the RVT
delay cells at the top (commit b310b51, and a2c376f onwards).

At the tile the same setting backfired. The repair turned 335 of the tile's
chain output buffers and 391 of its input buffers into ``HB1xp67`` delay
cells. Their weak drive slowed every tile output, and the top's placement
then found 857 slew violations where release 1.0 had 43, and put 5,347
buffers on 1,965 nets (620 on 240 before). The top's cell area came out at
5,784 um2, 135 um2 above release 1.0, while its hold buffers fell to 2,379.
The tile keeps the delay cells barred (commit 4094faf). Its hold buffers
stayed at 30, and in the clean run the top's placement repair found 22 slew
violations and put 522 buffers on 248 nets.

The first version of the restitch also ran the flow's slew and capacitance
repair right after it. The global-route stage repeats that repair, so it was
taken out (commit a2c376f for the top, 4094faf for the tile).

Results
-------

One run of ``make signoff`` at commit be5cb49, from a fresh clone whose
``build/`` was a link to an empty folder, built both levels from RTL to GDS,
ran the top's ECO stage, signed off both levels with every check (DRC
included, ``--record``), and ran the floorplan check, every project check and
the hold-buffer census. Thread counts were the Makefile's defaults: 8 for the
tile's flow, 4 for the top's flow and 12 jobs for sign-off. It started at
15:08 and ended at 16:52 UTC (104 minutes)::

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
     total                     30       2239   2719
   make signoff passed

The run took longer than release 1.0's 88.5 minutes because sign-off's
release run of both levels, started once the top's sign-off had recorded
its figures, ran beside its project checks.

Lines of sign-off's reports from that run (``build/signoff/*/report.json``)::

   road_tile slack setup/func/SS  0.025521 ns (at least 0), g_lane[2].u_lane.test_offset[2]$_SDFF_PP0_/QN to g_lane[2].u_lane.product[21]$_SDFF_PP0_/D
   road_tile slack hold/func/FF   0.010879 ns (at least 0), u_result.copy_et[2]$_SDFF_PP0_/QN to g_lane[1].u_lane.sat_out_data[18]$_SDFF_PP0_/SI
   road_tile power total          2.519 mW on the run test=workload,seed=1, mode func, corner TT
   road_tile ir drop/VDD          0.30629 % (at most 0.8), 2.14 mV at clkbuf_leaf_2_clk (17.226, 70.47)
   abelia_sc slack setup/func/SS  0.036114 ns (at least 0), u_phi_divider.remainder_8[2]$_DFF_P_/QN to u_phi_divider.remainder_9[16]$_DFF_P_/D
   abelia_sc slack hold/func/FF   0.010065 ns (at least 0), u_seed_picker.seed_data[3]$_SDFF_PP0_/QN to u_seed_picker.seed_data[6]$_SDFF_PP0_/SI
   abelia_sc power total          122.5 mW on the run test=workload,seed=1, mode func, corner TT
   abelia_sc ir drop/VSS          1.46 % (at most 1.7), 10.2 mV at u_strip_ram_0.u_regfile (6.34, 16.08)
   abelia_sc drc                  3 of 3 items passed, 2940 s
           note: 134065 markers lie in 13 rules that stock blocks break too, and are not judged

The top's worst hold is now a scan hop between two leaves of the seed
picker, still 10.1 ps above zero at FF.

The restitch after the clock tree reported, on the same databases before and
after it (capture less launch clock arrival at FF)::

   road_tile  stitched by location: 1969 hops, 1092 on one clock net; -10.0 to 8.4 ps, 950 hops capture later, 0 by more than 10 ps; 2930 um between flops
   road_tile  ordered by clock leaf: 1969 hops, 1840 on one clock net; -8.1 to 5.9 ps, 1108 hops capture later, 0 by more than 10 ps; 3729 um between flops
   abelia_sc  stitched by location: 9156 hops, 2808 on one clock net; -17.7 to 16.2 ps, 4600 hops capture later, 64 by more than 10 ps; 17756 um between flops
   abelia_sc  ordered by clock leaf: 9156 hops, 8056 on one clock net; -19.2 to 20.3 ps, 4909 hops capture later, 20 by more than 10 ps; 20980 um between flops

The spread of nominal arrivals over the top's hops did not narrow: the hops
between leaves still span about 40 ps. What changed is that 88% of the hops
now share their leaf, where the derates cancel.

Against release 1.0 (clean run at 9c689e3), with sign-off's figures for each
level, the census for the hold buffers and flat timing for the whole block:

===================================== ===================== =====================
Figure                                Release 1.0           Release 1.1
===================================== ===================== =====================
Hold buffers, tile                    592                   30
Tile, on scan hops                    76                    25
Tile, at chain inputs                 511                   0
Tile, at ``rst_n`` and ``scan_en``    5                     5
Hold buffers, top                     4,282                 2,239
Top, on scan hops                     2,407                 764
Top, at input ports                   622                   539
Top, into SRAM pins                   1,016                 609
Top, from SRAM or tile pins           190                   273
Top, functional                       47                    54
Hold buffers, whole block             13,754                2,719
Placed cells, tile / top              11,955 / 33,344       11,358 / 31,211
Cell area, tile / top (um2)           1,768.6 / 5,649.8     1,708.7 / 5,434.7
Power at TT, tile (mW)                2.587                 2.519
Tile leakage at TT (mW)               0.0151                0.0130
Power at TT, top with its macros (mW) 124.09                122.50
Top, its own cells (mW)               9.09                  8.58
Top leakage at TT (mW)                1.068                 1.055
Setup at SS, tile / top / flat (ps)   +20.5 / +17.0 / +20.5 +25.5 / +36.1 / +25.5
Hold at FF, tile / top / flat (ps)    +6.5 / +7.8 / +5.7    +10.9 / +10.1 / +9.0
Insertion at SS, every flop (ps)      323.5 to 371.2        311.1 to 361.2
Insertion at FF, every flop (ps)      200.9 to 234.0        200.7 to 226.9
Skew at SS / FF (ps)                  47.7 / 33.1           50.2 / 26.2
Accumulate loop, SS / FF (ps)         +43.0 / +399.2        +37.8 / +400.0
Hop hold at FF, per instance (ps)     +56.5 to +72.8        +32.8 to +52.7
Chain input hold at FF, least (ps)    +52.1                 +32.5
Earliest chain input at FF (ps)       47.1 top, 52.5 tile   44.9 top, 51.2 tile
Shift setup at SS, tile / top (ns)    +4.67 / +6.00         +4.66 / +6.15
SLVT share, tile / top                8.1% / 6.2%           7.5% / 3.8%
IR drop, VDD / VSS, top plus tile     1.62% / 1.75%         1.61% / 1.75%
===================================== ===================== =====================

The loop is the same in every instance at each corner. The earliest chain
input and the hold through the chain inputs are the least over the sixteen
instances; the per-instance figures are in ``build/checks/flat_timing`` and
in the hand-off (``flat_instances_SS.csv``, ``flat_instances_FF.csv``).

Hand-off
--------

``make views`` (16:53 to 16:59 UTC) and ``make handoff-timing`` (16:59 to
17:08) ran on the same build. The manifest check passed, and the hand-off SDC
matched sign-off to 0.001 ps in both modes at SS, TT and FF, with every one
of the 9,188 register clock pins clocked in shift mode (run record *Hand-off
SDC against sign-off*, section Release 1.1). The pending row of release 1.0
was removed.

Release run
-----------

``runs/signoff.csv`` was recorded from the clean run (commit 065c232), and
sign-off's release run (``signoff run --release``) ran at that commit on the
same build, each level with its own output folder. The commit's design
files equal those of be5cb49; the pending row of release 1.0 was still in
place. The tile ran with ``-j 4`` from 16:26 to 16:52::

   SIGNOFF PASS road_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top ran with ``-j 10`` from 16:27 to 17:23, beside the end of the clean
run's checks and the hand-off runs. Lock and record passed at both levels::

   SIGNOFF PASS abelia_sc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked or not met
----------------------

* Every target of the release was met, and no row is pending.
* A first clean ``make signoff`` at commit 8506f23 was stopped during its
  top's sign-off. A sign-off of the same design in the working build, without
  DRC, had given 5,784 um2 of top cells, above release 1.0's 5,649.8, from
  the tile's delay cells and the repair after the restitch (section Delay
  cells and two traps). Its tile had passed sign-off (setup +20.5 ps,
  2.501 mW, 1,701.1 um2). A second one, at commit a2c376f, was stopped
  during its flow when the same check still gave 5,782 um2. The clean run at
  be5cb49 started again from an empty build.
* The validation runs from commit b310b51 to be5cb49 used a top netlist
  that had been synthesized against an earlier tile view, because the top's
  synthesis did not depend on the tile's views (fixed in commit 9ad91b4). Their
  top figures are therefore not those of the clean run, which synthesized
  the top afresh.
* The restitch orders were compared on placement estimates only, not routed.
* The top still carries 764 hold buffers on scan hops between leaves, and
  the spread of arrivals over its hops is unchanged.

Clean sign-off run
==================

Both levels were built and signed off in one run of ``make signoff`` at commit
9c689e3, from a fresh clone whose ``build/`` was a link to an empty folder.
The run made both levels from RTL to GDS, ran the top's ECO stage, signed off
both levels with every check (DRC included, ``--record``), and ran the
floorplan check and every project check. It ended with::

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
   make signoff passed

Thread counts were pinned at the Makefile's defaults: 8 for the tile's flow,
4 for the top's flow and 12 jobs for sign-off. ``record`` is not applicable
in a run with ``--record``; the renewed ``runs/signoff.csv`` came out equal to
the committed one, so the file did not change.

Wall time
---------

======================================== ========== ==========
Step                                     Ends at    Minutes
======================================== ========== ==========
tile, RTL to GDS and views               06:52:35   2.4
top, RTL to routed layout                06:56:14   3.7
top, ECO stage and its picture           06:58:36   2.4
tile sign-off                            07:08:22   9.8
top sign-off (DRC 44.4 of its minutes)   07:52:52   44.5
floorplan check, scan shift, reset check 07:57:40   4.8
flat timing, SS and FF                   08:18:35   20.9
SLVT share and IR split                  08:18:38    0.1
whole run, from 06:50:07 UTC             08:18:38   88.5
======================================== ========== ==========

The separate runs of each level gave the same sign-off figures to the last
digit (section Against the separate runs), as a build that repeats at these
thread counts should.

Excerpts of the top's report (``build/signoff/abelia_sc``)::

   PASS  slack        36 of 36 items passed
     setup/func/SS        0.017043 ns (at least 0), sc_ready to u_event_control.credits[5]$_SDFF_PP1_/D
     hold/func/FF         0.007789 ns (at least 0), u_config_regs.g_road[7].entry[2]$_SDFF_PP1_/QN to u_satellite_streamer.seed_payload[165]$_SDFF_PP0_/SI
     output_setup/shift/SS 6.0013 ns (at least 0), u_tile_07/scan_out[0] to scan_out[12]
     note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
     drop/VDD             1.3021 % (at most 1.7), 9.11 mV at u_strip_ram_1.u_regfile
     drop/VSS             1.4616 % (at most 1.7), 10.2 mV at u_strip_ram_0.u_regfile
   PASS  drc          3 of 3 items passed, 2663 s
     note: the deck ran on 171 of the die's 855 windows; --seed draws others
     note: 134883 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed
     bench_max_interval_cycles 48 (at most 48), bench_max_latency_cycles 167 (at most 180), die_area_um2 82534 (at most 83000)

Excerpts of the tile's report (``build/signoff/road_tile/report.json``)::

   PASS  slack        30 of 30 items passed
     setup/func/SS        0.020469 ns (at least 0), g_lane[3].u_lane.test_offset[3]$_SDFF_PP0_/QN to g_lane[3].u_lane.product[22]$_SDFF_PP0_/D
     hold/func/FF         0.0065 ns (at least 0), g_lane[4].u_lane.test_offset[3]$_SDFF_PP0_/QN to u_result.res_out_data[81]$_SDFF_PP0_/SI
     setup/shift/SS       4.669 ns (at least 0), sat_in_kind[1] to g_lane[7].u_lane.u_in_gate.u_icg/ENA
   PASS  ir           2 of 2 items passed
     drop/VDD             0.317 % (at most 0.8), 2.22 mV at clkbuf_leaf_2_clk (17.226, 70.47)
     drop/VSS             0.286 % (at most 0.8), 2 mV at clkbuf_leaf_2_clk (17.226, 70.2)
   PASS  drc          3 of 3 items passed, 507 s
     deck                 ran 258 rules; markers in build/signoff/road_tile/drc/violations.txt
     note: 12236 markers lie in 7 rules that stock blocks break too, and are not judged
   PASS  goals        1 of 1 items passed
     die_area_um2         2944.1 (at most 2950)

Figures
-------

Sign-off's figures of each level (slacks in ps, from ``report.json``):

=============================== ============= =============
Figure                          road_tile     abelia_sc
=============================== ============= =============
setup, functional, SS           +20.5         +17.0
hold, functional, SS            +21.0         +26.4
setup, functional, FF           +259.6        +206.8
hold, functional, FF            +6.5          +7.8
setup, shift, SS                +4,669        +6,001
IR drop, VDD                    0.32%         1.30%
IR drop, VSS                    0.29%         1.46%
cells synthesized               10,177        21,139
cells placed                    11,955        33,344
cell area                       1,768.6 um2   5,649.8 um2
die area                        2,944.1 um2   82,533.9 um2
utilization                     63.6%         68.9%
power at TT, workload run       2.59 mW       124.1 mW
clock latency at SS (mean)      179.6 ps      347.0 ps
clock skew at SS                17.7 ps       47.7 ps
wire length                     60,458 um     311,838 um
DRC markers judged              0             0 (171 of 855 windows)
=============================== ============= =============

The testbench, run by sign-off at both levels: interval 48 cycles in every
run (``bench_max_interval_cycles``, at most 48), latency 120 to 167 cycles
(``bench_max_latency_cycles`` 167, at most 180); the workload run gives 48
and 141.

Flat timing of the whole block, both levels' netlists and parasitics:

====== ============ ======== =============== ======= ==================== ===================
Corner Setup        Hold     Insertion (ps)  Skew    Accumulate loop      Tiles' insertion
====== ============ ======== =============== ======= ==================== ===================
SS     +20.5        +21.0    323.5 to 371.2  47.7    +43.0 in every tile  325.3 to 344.0
FF     +215.3       +5.7     200.9 to 234.0  33.1    +399.2 in every tile 200.9 to 213.6
====== ============ ======== =============== ======= ==================== ===================

Per tile instance (the per-instance report, ``instances_SS.csv`` and
``instances_FF.csv``; every row passes):

========== ========== =============== ========== =============== =======
Instance   Loop SS    Clock SS (ps)   Loop FF    Clock FF (ps)   Result
========== ========== =============== ========== =============== =======
u_tile_00  +43.0      325.6 - 343.3   +399.2     201.4 - 213.3   pass
u_tile_01  +43.0      325.6 - 343.3   +399.2     201.3 - 213.3   pass
u_tile_02  +43.0      325.6 - 343.3   +399.2     201.4 - 213.3   pass
u_tile_03  +43.0      325.4 - 343.1   +399.2     201.2 - 213.1   pass
u_tile_04  +43.0      326.1 - 343.8   +399.2     201.6 - 213.5   pass
u_tile_05  +43.0      326.3 - 343.9   +399.2     201.6 - 213.5   pass
u_tile_06  +43.0      325.4 - 343.1   +399.2     201.0 - 212.9   pass
u_tile_07  +43.0      325.3 - 343.0   +399.2     200.9 - 212.8   pass
u_tile_08  +43.0      325.3 - 343.0   +399.2     200.9 - 212.8   pass
u_tile_09  +43.0      325.5 - 343.1   +399.2     201.0 - 213.0   pass
u_tile_10  +43.0      326.3 - 344.0   +399.2     201.6 - 213.6   pass
u_tile_11  +43.0      326.2 - 343.8   +399.2     201.6 - 213.5   pass
u_tile_12  +43.0      325.5 - 343.2   +399.2     201.2 - 213.2   pass
u_tile_13  +43.0      325.6 - 343.3   +399.2     201.4 - 213.3   pass
u_tile_14  +43.0      325.7 - 343.3   +399.2     201.4 - 213.3   pass
u_tile_15  +43.0      325.6 - 343.3   +399.2     201.4 - 213.3   pass
========== ========== =============== ========== =============== =======

Against the separate runs
-------------------------

Before this run the README's figures came from the separate runs of several
commits. Every sign-off figure of both levels came out equal, since the flow
repeats exactly at the same thread counts.

============================= ============================ ==================
Figure                        Separate runs                This run
============================= ============================ ==================
tile setup SS / hold FF       +20.5 / +6.5 (8a321c3)       +20.5 / +6.5
top setup SS / hold FF        +17.0 / +7.8 (7cbfcad)       +17.0 / +7.8
top shift setup SS            +6,001 (7cbfcad)             +6,001
IR VDD / VSS, top             1.30% / 1.46% (7cbfcad)      1.30% / 1.46%
IR VDD / VSS, tile            0.32% / 0.29% (8a321c3)      0.32% / 0.29%
flat setup / hold, SS         +20.5 / +21.0 (de7b059)      +20.5 / +21.0
flat setup / hold, FF         +219.7 / +5.3 (de7b059)      +215.3 / +5.7
flat skew SS / FF             47.8 / 34.6 (de7b059)        47.7 / 33.1
worst hop setup, SS           +195.8 (de7b059)             +169.4
worst hop hold, FF            +53.6 (de7b059)              +56.5
interval / latency            48 / 167 cycles (81d1520)    48 / 167 cycles
============================= ============================ ==================

Only the flat figures moved, and they moved because flat timing changed
(089c4d4). The earlier flat SPEF stopped each net at a tile pin at the top's
side, so the 6,879 nets at the tile pins, the hops included, were timed
without the tile's share of the wire. With both sides joined, the hops lose
up to 26 ps of setup at SS (the long hop from tile 7 to tile 8) and gain hold,
the tiles' insertion grows by about 2 ps, and the worst FF setup, from
``scan_in[17]`` into the chain of ``u_tile_08``, loses 4.4 ps (run record
*Flat timing across the hierarchy*, section Nets at the tile pins).

Release run
-----------

Sign-off's release bars ran on the same build, from the same clone pulled to
commit b61bc67, whose design files equal those of 9c689e3 (it adds the run
records, the integration notes, the review findings and ``signoff/pending``,
none of which a build step reads), with ``--release`` and an output folder of
their own: the tile with 4 jobs from 08:46 to 09:07 UTC (21.2 minutes), the
top with 12 jobs from 09:44 to 10:30 UTC (46.3 minutes). A first start of the
top beside the tile at 08:46 ended at once, with exit status 1 and no log, and
was started again on its own::

   SIGNOFF PASS road_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_sc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` were judged and passed at both levels: the limits
equal the specification's locked ones, and every main figure equals
``runs/signoff.csv``. The slacks and the DRC draw (171 of 855 windows at the
top) were those of the run above.

Not run or not judged
---------------------

DRC at the top judged 171 of its 855 windows, as sign-off draws them. The
hand-off views and their timing against sign-off were made after this run
from its build (run record *Hand-off SDC against sign-off*).

Release 1.3
===========

Release 1.3 recovers the area and power that release 1.2 spent on hold
buffers at three boundaries of the top, with the same function, testbench,
outlines and 800 ps grade. The RTL is unchanged (frozen at commit 8f2e1e0).
The top now has a clock plan at its SRAMs, the budget on the tile pins that
it drives counts from the receiving tile's clock, the ECO takes out hold
buffers that no longer earn their place, and the tile's flow aims at the
chain-output budget that its sign-off checks.

What changed
------------

* The tile's flow times its chain outputs against the same 32 ps minimum as
  sign-off, and its repair after global routing keeps no hold margin
  (commit e374528, record *Tile chain outputs in the flow*). The tile's
  hold buffers went from 22 to 11.
* Each SRAM's clock buffer hangs two levels of the register tree above the
  leaf nearest it, so the SRAMs clock about 45 ps ahead of their drivers at
  FF (commit ede0058). Record *Clock plan at the top's boundaries* gives
  every way that was tried.
* The budget on the tile pins that the top drives counts from the receiving
  tile's clock pin plus the tile's mean insertion at each corner, less the
  hold uncertainty that the tile's own check adds again (commit 9832d8f).
  The hand-off SDC and the top's timing scripts follow it (commits 90b90a9,
  5d016fc, 283701b).
* The top's ECO takes out each hold buffer that keeps 5 ps of hold to spare
  without its own delay, keeps 10 ps of setup in hand, and repairs the
  inputs' hold against a mean 20 ps earlier than the top's (commits f673c58,
  9a219cc).
* The top's flops stay off SLVT: the scan swap takes the LVT twin, and the
  repair after placement reads the list of cells kept out (commit 6385769).
* The rise of the top's census between two builds of release 1.2 is
  explained in record *Top hold buffers between two builds of release 1.2*.

Clean run
---------

One run of ``make signoff`` at commit 9a219cc, from a fresh clone whose
``build/`` was a link to an empty folder, built both levels from RTL to GDS,
ran the top's ECO stage, signed off both levels with every check (DRC
included, ``--record``), and ran the floorplan check, every project check and
the hold-buffer census. Thread counts were the Makefile's defaults: 8 for the
tile's flow, 4 for the top's flow and 12 jobs for sign-off. It started at
03:35 and ended at 05:00 UTC (85 minutes)::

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
     total                     11        782    958
   make signoff passed

An earlier clean run at commit 507a5b6 was stopped at 03:35, once flat
timing on the working build of the same commit had found the cluster inputs
0.5 ps short of hold at FF; its top had repeated the working build's layout
and census exactly. The ECO's input margin went from 15 to 20 ps for the run
above (commit 9a219cc).

Lines of sign-off's reports from that run (``build/signoff/*/report.json``)::

   road_tile slack setup/func/SS        0.018433 ns (at least 0), g_lane[0].u_lane.test_offset[3]$_SDFF_PP0_/QN to g_lane[0].u_lane.product[22]$_SDFF_PP0_/D
   road_tile slack hold/func/FF         0.008437 ns (at least 0), g_lane[0].u_lane.in_data[14]$_SDFF_PP0_/QN to g_lane[0].u_lane.test_data[31]$_SDFF_PP0_/SI
   road_tile slack output_hold/func/FF  0.019196 ns (at least 0), g_lane[3].u_lane.sat_out_data[33]$_SDFF_PP0_/QN to sat_out_data[138]
   road_tile power total                2.841 mW on the run test=workload,seed=1, mode func, corner TT
   road_tile ir drop/VDD                0.39157 % (at most 0.8), 2.74 mV at clkbuf_0__02005_ (1.296, 31.05)
   abelia_sc slack setup/func/SS        0.017147 ns (at least 0), sc_ready to u_output_buffer.sc_data[51]$_SDFFE_PP0P_/D
   abelia_sc slack hold/func/FF         0.005111 ns (at least 0), u_output_buffer.entry[41].data[44]$_DFF_P_/QN to u_output_buffer.entry[25].data[44]$_DFF_P_/SI
   abelia_sc slack setup/shift/SS       1.7087 ns (at least 0), scan_in[16] to u_tile_08/scan_in[0]
   abelia_sc power total                134.2 mW on the run test=workload,seed=1, mode func, corner TT
   abelia_sc ir drop/VSS                1.5653 % (at most 1.7), 11 mV at u_strip_ram_0.u_regfile (6.34, 16.08)

The tile's chain outputs change 59.2 ps after the mean clock at the
earliest, 19.2 ps more than the 40 ps that their check asks for, now with
the flow aiming at the same check.

Before and after, against the clean run of release 1.2 at commit 4334c57:

======================================== ======================= =======================
Figure                                   Release 1.2 (4334c57)   Release 1.3 (9a219cc)
======================================== ======================= =======================
Setup at SS, tile / top / flat           +18.4 / +23.5 / +18.4   +18.4 / +17.1 / +18.4
Hold at FF, tile / top / flat            +10.4 / +7.2 / +7.2     +8.4 / +5.1 / +3.6
Hold at SS, tile / top                   +33.1 / +25.2           +4.9 / +24.6
Accumulate loop at SS / FF, every tile   +22.2 / +354.5          +28.7 / +364.1
Insertion at SS / FF (ps)                362.6 / 224.4           378.9 / 240.9
Skew at SS / FF (ps)                     41.5 / 24.3             75.3 / 42.5
Top's mean clock at SS / FF (ps)         346.1 / 215.0           364.7 / 228.4
SRAM clock pins at FF, top clock report  219.2 to 231.3          176.6 to 186.9
Port registers of neighbouring tiles     1.4 / 1.1 ps apart      1.2 / 1.0 ps apart
Chain input at FF, earliest: tile / top  54.0 / 81.9             54.2 / 61.6
Cells synthesized, tile / top            10,683 / 21,783         10,683 / 21,936
Cells placed, tile / top                 11,879 / 31,863         11,880 / 30,489
Cell area, tile / top (um2)              1,756.9 / 5,506.0       1,755.5 / 5,458.9
Utilization after repair, tile / top     63.2% / 68.7%           63.2% / 68.7%
Power at TT, tile / top (mW)             2.847 / 134.4           2.841 / 134.2
Top without tiles and SRAMs: clock,      not split               3.02 / 4.84 / 1.98
sequential, combinational (mW)
Leakage at TT, tile / top (mW)           0.0186 / 1.056          0.0174 / 1.062
Energy per cycle, tile / top (pJ)        2.278 / 107.5           2.273 / 107.4
IR drop VDD, top + tile                  1.40% + 0.39%           1.40% + 0.39%
IR drop VSS, top + tile                  1.57% + 0.37%           1.57% + 0.37%
SLVT share, tile / top                   10.4% / 4.2%            9.7% / 5.4%
Flops and clock gates on SLVT, top       5                       0
Shift setup at SS, tile / top (ns)       +4.68 / +1.60           +4.68 / +1.71
Hold buffers, tile / top / block         22 / 2,222 / 2,574      11 / 782 / 958
======================================== ======================= =======================


The hold buffers by class (``make hold-census``):

======================= ============ ============ ============ ============ ======
Class                   Tile, 1.2    Tile, 1.3    Top, 1.2     Top, 1.3     Block
======================= ============ ============ ============ ============ ======
scan hop                19           2            410          223          255
other input ports       3            1            450          461          477
into SRAM pins          0            0            658          0            0
into tile pins          0            0            500          14           14
into output ports       0            8            0            0            128
from tile pins          0            0            53           82           82
functional              0            0            151          2            2
total                   22           11           2,222        782          958
======================= ============ ============ ============ ============ ======


The SRAM inputs took no hold buffer: at FF their worst hold is +8.5 ps with
the SRAM clock pins at 175.4 to 186.0 ps and their drivers at 215.4 to
237.2 ps, and their worst setup at SS is +73.2 ps (``make boundary-slack``,
record *Clock moves at the top's hold-buffer boundaries*). Into the tile pins
that the top drives, 14 buffers remain on tile 0's satellite inputs, whose
earliest meets the budget with +14.1 ps at FF; flat timing puts it 61.6 ps
after tile 0's mean, against 35. The input ports now carry the largest
class, since the ECO repairs them 20 ps earlier than the top's mean: with
the SRAMs on an upper net of the register tree, the top's mean lies 17 ps
after the whole block's at FF, and flat timing, which counts from the
block's mean, found them 0.5 ps short at 15 ps. The functional class fell
from 151 to 2 and the scan hops from 410 to 223, mostly through the ECO's
removal of buffers that kept 5 ps to spare (188 on this build).

The top's clock spread at SS rose from 41.5 to 75.3 ps: all eight SRAMs'
buffers hang on one upper net, whose wire slows the registers below it, and
the top's mean is 13 ps later at FF than in release 1.2. The top's own
setup fell from +23.5 to +17.1 ps, on the input path from ``sc_ready``.

Energy per cycle is power at TT times the period. The top's own logic
(without the tiles and SRAMs, 124.4 mW) draws 9.8 mW, of which 3.0 mW in the
clock; the 1,440 fewer hold buffers took its cell area down by 47 um2.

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
u_tile_00 +28.7    +364.1   327.4 to 338.0   201.3 to 209.0   +41.4       61.6
u_tile_01 +28.7    +364.1   327.4 to 338.0   201.3 to 209.0   +47.8       55.1
u_tile_02 +28.7    +364.1   328.1 to 338.6   201.8 to 209.5   +42.1       54.6
u_tile_03 +28.7    +364.1   328.0 to 338.6   201.7 to 209.4   +47.8       55.1
u_tile_04 +28.7    +364.1   326.5 to 337.0   200.5 to 208.2   +37.7       56.1
u_tile_05 +28.7    +364.1   326.6 to 337.2   200.6 to 208.3   +47.7       55.0
u_tile_06 +28.7    +364.1   326.4 to 337.0   200.4 to 208.1   +39.4       55.2
u_tile_07 +28.7    +364.1   326.2 to 336.8   200.2 to 207.9   +48.0       55.2
u_tile_08 +28.7    +364.1   326.2 to 336.8   200.3 to 208.0   +53.7       58.8
u_tile_09 +28.7    +364.1   326.4 to 337.0   200.4 to 208.1   +47.7       55.1
u_tile_10 +28.7    +364.1   326.7 to 337.2   200.6 to 208.3   +38.1       55.1
u_tile_11 +28.7    +364.1   326.5 to 337.1   200.6 to 208.3   +47.8       55.4
u_tile_12 +28.7    +364.1   328.0 to 338.6   201.8 to 209.5   +37.5       54.2
u_tile_13 +28.7    +364.1   328.1 to 338.7   201.8 to 209.5   +47.6       55.2
u_tile_14 +28.7    +364.1   327.5 to 338.0   201.3 to 209.0   +44.3       55.7
u_tile_15 +28.7    +364.1   327.4 to 338.0   201.4 to 209.1   +47.7       55.2
========= ======== ======== ================ ================ =========== ===========

Every row passes. Tile 0's earliest chain input comes from the top's
streamer, now without a hold buffer on most of its pins, and every other
instance's from its neighbouring tile.

Budget cases
------------

Both cases of ``tests/cases/budgets`` ran on the release build, each with
``signoff run CASE --only slack -j 2`` from a clone at commit 515292e whose
``build/`` pointed at the clean run's build, from 03:53 to 04:04 UTC. Both
fail as they should::

   road_tile_output_short  output_hold/func/FF -0.018804 ns, g_lane[3].u_lane.sat_out_data[33]$_SDFF_PP0_/QN to sat_out_data[138]; 383 of 396 endpoints miss
   abelia_sc_input_short   hold/func/FF -0.020897 ns, u_satellite_streamer.sat_data[194]$_SDFF_PP0_/QN to u_tile_00/sat_in_data[194]; 277 of 25160 endpoints miss
   abelia_sc_input_short   hold/func/TT -0.003587 ns, u_satellite_streamer.sat_data[67]$_SDFF_PP0_/QN to u_tile_00/sat_in_data[67]; 69 of 25160 endpoints miss

The tile's earliest chain output changes 59.2 ps after its mean clock
arrival, and the top's earliest driven chain input arrives 49.1 ps after the
receiving tile's mean, each against the case's 70 ps. The top's case now
counts as the constraints do, from each tile's clock pin plus its insertion.

Hand-off
--------

``make views`` and ``make handoff-timing`` ran on the clean run's build, in
its clone at commit c3b138e (05:01 to 05:19 UTC), at the same time as the
release run below, which wrote to folders of its own::

   SCAN DESCRIPTION PASS (road_tile, 4 chains, 1973 bits)
   SCAN DESCRIPTION PASS (abelia_sc, 40 chains, 40732 bits)
   MANIFEST PASS
   PASS func SS, TT, FF; PASS shift SS, TT, FF; PASS func_888p8 SS, TT, FF

The hand-off SDC now writes, for each corner, the early and late arrival at
each driven tile's clock pin and the chain-input bounds of that corner
(at FF, -129.6 and 297.4 ps from the pin). It matched sign-off's worst
slacks to 0.001 ps in both modes at every corner, with all 9,188 register
clock pins clocked, and the 888.8 ps file gave the 800 ps setup plus
88.8 ps at each corner (+105.9 ps at SS). Shift setup is bound at the
path from ``scan_in[16]`` to ``u_tile_08/scan_in[0]`` (+1,708.7 ps at SS).

Release run
-----------

``signoff run --release`` ran on the same build, each level with its own
``--out`` folder, at commit c3b138e, which holds this run's
``runs/signoff.csv``::

   SIGNOFF PASS road_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_sc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ran from 05:00 to 05:15 UTC and the top's from 05:00 to
06:08 UTC.

Left as it is
-------------

* The input ports carry 461 hold buffers behind their 0 ps minimum budget,
  which is promised to the chip, repaired 20 ps early for flat timing's
  mean. Moving their registers ahead of the mean was tried and dropped
  (record *Clock plan at the top's boundaries*).
* All eight SRAMs hang on one upper net of the register tree on this
  placement. The wire moves the top's mean 13 ps later at FF and the
  spread at SS to 75.3 ps, inside the 100 ps target. A way of clocking the
  SRAMs that leaves the register tree alone and still leads the registers
  was not found: their own branch from the trunk clocked them after the
  registers.
* The layout tool's hold repair pads ends that already meet hold whenever
  some end misses (record *Top hold buffers between two builds of release
  1.2*). The ECO takes out such buffers afterwards; stopping the padding at
  its source was not tried.
* The top's constraints state the tile's mean insertion at each corner as
  figures of the tile's sign-off at commit e374528, which this run's tile
  repeats to 0.1 ps. A new tile needs them measured again. The flow loads
  both corners at once and takes the fast corner's figure.
* The tile's hold at SS is +4.9 ps on ``scan_in[1]``, which the padding
  after global routing covered in release 1.2. 8 of its 11 hold buffers sit
  on chain outputs.
* The scan inputs' setup outside shift mode is left out by an exception
  whose proof is the scan flop's library function, and the shift setup from
  a scan port into a tile (+1.71 ns) is judged against the tile's
  half-period budget.

Not run or not checked
----------------------

* Moving the input-port registers and the satellite drivers was judged at
  the clock tree stage only, from the census and the flow's timing there.
* The SRAMs' timing rests on their typical-only view with twice the derate.
* The release run, the views and the hand-off timing ran on the clean run's
  build at later commits whose design files equal those of 9a219cc: the
  commits after it changed documents, records, the budget cases, the
  hand-off scripts (``flow/abelia_sc/handoff.tcl``,
  ``scripts/handoff_sdc.tcl`` and the scripts that time one corner) and,
  after the release run, comments in two of the top's flow files
  (commit c5a7ce4).

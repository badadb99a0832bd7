Tile chain outputs in the flow
==============================

A chain output of the tile feeds the next tile's port register, so it must
change no earlier than 32 ps after the tile's mean clock arrival, plus the
8 ps of hold uncertainty (the derivation stands in the tile's constraints).
Up to release 1.2 only sign-off held that budget. The flow set the outputs'
minimum delay to 0 ps, because with the budget in place its hold repair after
global routing put 155 buffers behind the outputs, 147 of them on outputs
that met the budget already. The flow therefore did not aim at what sign-off
checks, and the outputs of release 1.2 met the budget by 19.1 ps only
because no repair touched them.

Cause
-----

Timing repair pads every end that meets hold narrowly, on top of the ends
under its margin, unless the hold margin is below zero. In release 1.2 the
repair after global routing found no end under its 5 ps margin and still
placed 16 hold buffers at 33 ends that met it. These were most of the
release's 22 hold buffers, and with the outputs' budget every chain output
became such an end. The top had the same padding and fixed it at the same
stage, by giving the repair after global routing no hold margin.

Change
------

We did the same in the tile (commit e374528):

* The chain outputs carry the 32 ps minimum in every mode, the flow's
  included, so one constraint serves the flow and sign-off.
* The repair after global routing runs with a hold margin of -0.1 ps.
* The repair after the clock tree keeps its 5 ps margin, which inside the
  tile covers what flat timing across the top reads worse. It padded no end
  in release 1.2 or in this run.
* The tile's ECO script, which ``make signoff`` does not run, had a hold
  margin of 0, which pads as well. It now has -0.1 ps.

Results
-------

The tile was built from scratch in a fresh clone with 4 threads, through
its views and GDS, and signed off with every check (4 jobs, 22 minutes)::

   SIGNOFF PASS road_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   setup/func/SS        0.018433 ns (at least 0), g_lane[0].u_lane.test_offset[3]$_SDFF_PP0_/QN to g_lane[0].u_lane.product[22]$_SDFF_PP0_/D
   hold/func/SS         0.00491 ns (at least 0), scan_in[1] to g_lane[7].u_lane.test_data[29]$_SDFF_PP0_/SI
   hold/func/FF         0.008437 ns (at least 0), g_lane[0].u_lane.in_data[14]$_SDFF_PP0_/QN to g_lane[0].u_lane.test_data[31]$_SDFF_PP0_/SI
   output_hold/func/FF  0.019196 ns (at least 0), g_lane[3].u_lane.sat_out_data[33]$_SDFF_PP0_/QN to sat_out_data[138]
   power total          2.841 mW on the run test=workload,seed=1, mode func, corner TT

The hold-buffer census of the routed netlist (``make hold-census``, tile
only)::

   class              hold buffers
   scan hop                      2
   other input ports             1
   into output ports             8
   total                        11

The repair after global routing placed no hold buffer. All 11 came from the
repair after the clock tree, which found three ends under its 5 ps margin.
Eight of them drive chain outputs directly: ``sat_out_data[115]``,
``sat_out_data[219]`` and six outputs of lane 7 between
``sat_out_data[253]`` and ``sat_out_data[270]``. Each adds about 16 ps at
FF. The worst output, ``sat_out_data[138]``, has no buffer and meets the
budget by 19.2 ps in sign-off.

Against the clean run of release 1.2 at commit 4334c57:

====================================== ==================== ====================
Figure                                 Release 1.2          This run (e374528)
====================================== ==================== ====================
Chain outputs' minimum delay, flow     0 ps                 32 ps
Hold margin after global routing       5 ps                 -0.1 ps
Sign-off                               PASS                 PASS
Setup at SS                            +18.4 ps             +18.4 ps
Hold at FF                             +10.4 ps             +8.4 ps
Hold at SS                             +33.1 ps             +4.9 ps
Chain outputs over their check at FF   +19.1 ps             +19.2 ps
Hold buffers                           22                   11
Hold buffers on chain outputs          0                    8
Energy per cycle at TT                 2.278 pJ             2.273 pJ
SLVT share                             10.4%                9.7%
Utilization, final                     63.2%                63.2%
Cells placed                           11,879               11,880
====================================== ==================== ====================

Energy per cycle is sign-off's power at TT times the 800 ps period. The SLVT
share was counted from sign-off's final netlist with
``scripts/slvt_share.tcl``.

The worst hold is now at SS on a scan input, 4.9 ps, where release 1.2 gave
33.1 ps. In release 1.2 each of the four scan inputs had a hold buffer from
the padding after global routing, and ``scan_in[1]`` now drives its first
flop through its port buffer alone. That end is 0.1 ps under the margin that
the repair after the clock tree keeps for flat timing.

Not checked
-----------

* The top was not rebuilt on these views, so flat timing across the top
  did not run. The chain inputs' 35 ps budget and the hold inside each tile
  instance are therefore unchecked with this tile, and so is the scan input
  at 4.9 ps.
* The tile's ECO script was not run.
* The scan shift simulation, the floorplan check and the tile's clock
  report were not run on this build.
* The figures were not recorded into ``runs/signoff.csv``. Sign-off's record
  check passed, so they lie within its tolerance of the recorded ones.

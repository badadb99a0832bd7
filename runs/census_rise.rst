Top hold buffers between two builds of release 1.2
==================================================

The top's hold-buffer census gave 1,441 on the working build of commit
735f895 and 2,222 in the clean ``make signoff`` of commit 4334c57, whose top
constraints differ by one exception. The record *Release 1.2* left the rise
unexplained. We rebuilt both commits, and each commit with the other's
constraints, from scratch and counted again. The rise is not a property of
the exception. Any change that moves a cell before the clock tree gives the
top another layout, and the top's hold repair turns small differences
between layouts into hundreds of buffers, most of all in the step after
global routing.

Every build below ran in a clone of its own with an empty ``build/``,
through the tile's views, the top's synthesis, floorplan, placement, clock
tree, routing, final layout and ECO, then ``make hold-census``. Thread
counts were 4 for the tile and 4 for the top. A build took 10 to 11 minutes,
two at a time.

Suspects
--------

====================== ============================================== ==========================================
Suspect                What differs between the two builds            Experiment
====================== ============================================== ==========================================
Scan port exception    4334c57 leaves out the setup of every path     735f895 with 4334c57's top constraints,
                       from the scan ports outside shift mode, flow   and 4334c57 with 735f895's
                       mode included. 735f895 left out only the
                       setup into the driven tile scan inputs.
Tile pin guard         8a8fa08 sets the budgets on the driven tile    735f895 with 8a8fa08's top constraints
                       pins only where the tiles are cells
Scripts and settings   none of the flow's scripts, settings or make   4334c57 with 735f895's top constraints,
                       files differ. The commits between change the   everything else as 4334c57
                       hand-off SDC script, sign-off configuration,
                       budget cases and documents.
Tile views             the working build's top read a tile from an    tile views of every build here, at 4
                       earlier run of the working copy. The clean     threads, against the clean run's
                       run built its tile at 8 threads.
Partial rebuild        the 1,441 came from a run that rebuilt only    735f895 from scratch
                       routing, the final layout and the ECO, on the
                       clock-tree database of the run before it
Run-to-run variation   none, if the flow repeats itself               4334c57 twice from scratch
====================== ============================================== ==========================================

Results
-------

Census of the top by class, and the top's worst slacks at the ECO: setup
at SS and hold at FF, as the flow's clock report gives them on the ECO's
database with the flow's extraction. These are not sign-off's figures,
which were +23.0 and +2.6 ps on the working build and +23.5 and +7.2 ps in
the clean run. The last four builds move the placement density of the top
from 0.62 to 0.63 or 0.61, to see how the count moves between layouts of
the same constraints.

======= ========================= ==== ====== ==== ==== ==== ========== ===== ======== =======
Commit  Change                    Scan Other  SRAM Into From Functional Total Setup SS Hold FF
                                  hop  inputs pins tile tile
======= ========================= ==== ====== ==== ==== ==== ========== ===== ======== =======
735f895 none                      254  384    443  312  47   1          1,441 +19.8 ps +4.6 ps
4334c57 none, first build         410  450    658  500  53   151        2,222 +11.6 ps +7.0 ps
4334c57 none, second build        410  450    658  500  53   151        2,222 +11.6 ps +7.0 ps
735f895 4334c57's top constraints 410  450    658  500  53   151        2,222 +11.6 ps +7.0 ps
4334c57 735f895's top constraints 254  384    443  312  47   1          1,441 +19.8 ps +4.6 ps
735f895 8a8fa08's top constraints 254  384    443  312  47   1          1,441 +19.8 ps +4.6 ps
735f895 placement density 0.63    277  400    597  413  49   10         1,746 +12.5 ps +4.9 ps
4334c57 placement density 0.63    249  362    410  305  83   2          1,411 +3.9 ps  +4.9 ps
735f895 placement density 0.61    281  378    632  305  79   9          1,684 +12.7 ps +3.0 ps
4334c57 placement density 0.61    267  488    461  546  50   21         1,833 +13.5 ps +6.3 ps
======= ========================= ==== ====== ==== ==== ==== ========== ===== ======== =======

The 735f895 build gave the working build's census class by class, and the
two 4334c57 builds gave the clean run's. The ECO netlists and DEF files of
both 4334c57 builds, and of 735f895 with 4334c57's constraints, are equal
byte for byte to the clean run's. 4334c57 with 735f895's constraints, and
735f895 with 8a8fa08's, are equal byte for byte to the 735f895 build. The
tile's views, LEF and netlist at 4 threads are equal byte for byte to the
clean run's at 8, and its GDS differs only in the time stamps. So the
tile, the partial rebuild, the thread counts and the run-to-run variation
play no part, and of the two constraint changes only the scan port
exception moves the top.

Where the layouts part
----------------------

The synthesized netlists of the two commits are equal, and so are their
databases through global placement. The first difference is in the repair
after global placement, and it is eight cells: the buffers behind the top's
own scan inputs ``scan_in[32]`` to ``scan_in[39]``, which are SLVT under
735f895's constraints and LVT under 4334c57's. In the netlists after that repair::

   735f895  BUFx2_ASAP7_75t_SL scan_in_32_buffer (.A(scan_in[32]), .Y(scan_chain_0_in));
   4334c57  BUFx2_ASAP7_75t_L scan_in_32_buffer (.A(scan_in[32]), .Y(scan_chain_0_in));

Each of these ports feeds the first flop of one of the top's chains through
a long wire (six more buffers to ``u_output_buffer.entry[6].data[52]``), and
under 735f895's constraints the path's setup was timed and missed by
94.6 ps at placement. With the
exception it is not timed. The repair after placement then saw 22 failing
ends against 14 and resized 9,709 cells against 11,647, and every later
stage started from another netlist.

The hold buffers that each repair step placed, with the ends that missed
hold when it started:

============== ================= ====================== =========== =====
Layout         After clock tree, After global routing,  ECO on      Total
               margin 5 ps       margin -0.1 ps         extracted
                                                        wires
============== ================= ====================== =========== =====
735f895        1,266 for 992     none                   175 for 154 1,441
4334c57        1,635 for 1,040   435 for 1 at -0.7 ps   152 for 132 2,222
735f895, 0.63  1,341 for 980     340 for 1 at -0.4 ps   65 for 43   1,746
4334c57, 0.63  1,248 for 992     none                   163 for 133 1,411
735f895, 0.61  1,533 for 1,077   none                   152 for 160 1,684
4334c57, 0.61  1,263 for 1,036   399 for 1 at -0.4 ps   171 for 147 1,833
============== ================= ====================== =========== =====

One buffer of the clock tree step was taken out again in the 735f895
layout at 0.61, so its total is 1,684.

Cause
-----

Two steps account for the 781 buffers.

* After the clock tree, the 4334c57 layout needed 369 more. Its register
  tree came out a little later and wider at FF: the SRAM clock pins at
  230.9 to 239.2 ps against 226.7 to 233.9 ps, and the top's registers
  spread over 23.3 ps against 21.2 ps. Most of the difference lies in three
  classes: 104 more into the SRAM pins, 150 into the satellite streamer's
  ``sat_data`` registers (functional) and 101 more on scan hops.
* After global routing, one end of the 4334c57 layout missed hold by
  0.7 ps (``u_output_buffer.entry[18].data[33]`` SI). Once one end misses,
  the repair also pads the ends that meet hold narrowly. It placed 435
  buffers and left the worst hold slack at +7.5 ps. In the 735f895 layout
  no end missed there, so nothing was placed. The margin of -0.1 ps that
  735f895 set for this step keeps the repair from padding only while no
  end misses.

From the 4334c57 build's log of global routing::

   repair_timing -setup_margin 0 -hold_margin -0.1 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 435 hold buffers.

The density runs show the same steps, with the commits changing places.
At 0.63 the 735f895 layout had one end at -0.4 ps after global routing and
got 340 buffers there, while the 4334c57 layout had none and counted 1,411.
At 0.61 it was the 4334c57 layout that had one such end (a tile scan input,
``u_tile_02/scan_in[0]``) and got 399. Over the six layouts the count ran
from 1,411 to 2,222. The clock tree step placed 1,248 to 1,635 buffers, and
the step after global routing placed none in three layouts and 340 to 435
in the other three, each time for one end that missed by less than a
picosecond.

So the exception does not call for more hold repair. The paths that it
changes directly, those from the scan ports, hold 61 buffers in the 735f895
layout and 45 in the 4334c57 one. The count depends on which layout the
flow happens to reach.

Repeatability
-------------

The same commit built twice from scratch gives the same layout, byte for
byte, and the same census in every class. This holds for 4334c57, whose
two builds here equal the clean run. The 735f895 build gave the working
build's census in every class, though that build's netlist was not kept to
compare byte for byte. The spread between layouts is therefore not noise
between runs. It comes from the inputs, and the smallest change to the
constraints or the settings before the clock tree can move the top's count
by several hundred either way. With 2,222 in the clean run, 278 below the limit of
2,500, one such change can take the top over it.

Not run or not checked
----------------------

* Sign-off, flat timing and the project's checks did not run on these
  builds. The slacks above are the flow's, at the ECO.
* No fix was tried. A repair after global routing that pads no end which
  meets hold, or none at all before the ECO on extracted wires, would take
  away the largest step, but it has not been built.
* Today's main was not built. Its constraints and flow scripts have changed
  at both levels since 4334c57, so these counts do not carry over to it.

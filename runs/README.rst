====
Runs
====

Every run that decided something, in order. Slacks are at SS for setup and at
FF for hold, the flow's own figures up to routing and sign-off's after it.
Figures that rest on the tile's views or on the SRAM's typical-only view are
estimates. The records beside this file give the cause and fix of each step,
and ``signoff.csv`` holds the main figures of the last full sign-off of each
level.

=========================== ========= ================ ========= ====== ========= ========= ======== =======================
Run                         Commit    Stage reached    WNS       TNS    Hold      Overflow  DRC      Area
=========================== ========= ================ ========= ====== ========= ========= ======== =======================
tile, first synthesis       3e98920   synthesis        not timed                                     10,502 cells, 1,485 um2
tile, first placement       93147b8   placement        +7.8 ps   0      not timed                    1,714 um2 cells, 60.9%
top, first synthesis        3fbc966   synthesis        not timed                                     21,252 cells
top, west column 60 um      847d44c   placement        -450 ps                                       not kept
top, east margin blocked    847d44c   placement        -650 ps                                       not kept
top, committed floorplan    847d44c   placement        +48.8 ps  0      +8.7 ps   0 (trial)          27,930 cells
tile, RTL update            342cb6f   placement        +0.6 ps   0      not timed                    1,697 um2 cells, 60.3%
tile, clock tree            8a321c3   clock tree       +18.9 ps  0      +5.2 ps
tile, routed                8a321c3   GDS              +12.9 ps  0      +6.8 ps   0         0        1,769 um2 in 2,816 um2
tile, sign-off              8a321c3   SIGNOFF PASS     +20.5 ps  0      +6.5 ps   0         0        63.6% utilization
top, first grid             5058af2   GDS              +45.5 ps         +6.6 ps   0         2 (clk)
top, dense M8 grid          5058af2   global route                                25        18
top, two-row stacks         5058af2   GDS              +23.5 ps         +7.7 ps   2         1 short
top, sign-off trial 1       5058af2   sign-off         pass             pass      0         1 short  structure, crossings
top, M6 tracks at 36 nm     5058af2   GDS              pass             pass      0         0
top, sign-off trial 2       5058af2   sign-off         +25.6 ps  0      +6.1 ps   0         0 router see top_signoff.rst
top, sign-off without DRC   5058af2   28 checks pass   +25.6 ps  0      +6.1 ps   0         not run  5,638 um2 cells, 68.9%
top, full sign-off          5058af2   SIGNOFF PASS     +25.6 ps  0      +6.1 ps   0         0        5,638 um2 cells, 68.9%
flat, top before ECO        de7b059   FAIL hold at FF  not run          -4.4 ps                      FF run only
top, ECO: input hold        7cbfcad   GDS              +16.7 ps  0      +8.3 ps   0         0        150 hold buffers
top, full sign-off of ECO   7cbfcad   SIGNOFF PASS     +17.0 ps  0      +7.8 ps   0         0        5,650 um2 cells, 68.9%
top, DRC draw seed 1        7cbfcad   drc PASS                                              0        171 windows, about 70 new
flat, top after ECO         de7b059   FLAT TIMING PASS +20.5 ps  0      +5.3 ps                      both corners
clean make signoff          9c689e3   SIGNOFF PASS x2  +17.0 ps  0      +7.8 ps   0         0        89 minutes, all checks
flat check, hop net deleted 9c689e3   FLAT TIMING FAIL                                                       3 items, exit 1; as it should
hand-off SDC, functional    9c689e3   timing matches   +17.0 ps         +7.8 ps                      within 0.001 ps
hand-off SDC, shift         9c689e3   hold 2.3 ps off  +6,001 ps        +7.8 ps                      SS and TT fail 2 ps
release run, top, 1st start b61bc67   exit 1, no log                                                         rerun on its own
release run, both levels    b61bc67   SIGNOFF PASS x2  +17.0 ps  0      +7.8 ps   0         0        ``--release``, 67 minutes
census, release 1.0         e7ce2de   census                                                         592 tile, 4,282 top hold
flat FF, chain inputs       5e6b954   FLAT TIMING PASS                                               least 52.8 ps from a tile
restitch orders, 1.0 tree   b310b51   placement                                                      four orders compared
hand-off SDC, scan_en free  be349c7   timing matches   +6,001 ps        +7.8 ps                      9,188 of 9,188 clocked
tile, budget 40, restitch   43d9e22   record fails     +28.0 ps  0      +11.1 ps  0         0        37 hold buffers
delay cells at both levels  b310b51   top slack        +40.2 ps         +9.2 ps                      top 5,784 um2 cells
clean make signoff, 1st     8506f23   stopped                                                        top cells above 1.0
top, no repair after stitch a2c376f   GDS              +35.6 ps         +8.1 ps                      top 5,782 um2 cells
clean make signoff, 2nd     a2c376f   stopped                                                        top cells above 1.0
tile without delay cells    4094faf   FLAT TIMING FAIL                                               u_tile_00 input 38.9 ps
tile budget 35              be5cb49   flat, top slack  +25.1 ps  0      +5.6 ps                      top 5,536 um2 cells
clean make signoff          be5cb49   SIGNOFF PASS x2  +36.1 ps  0      +10.1 ps  0         0        104 minutes, all checks
hand-off SDC, release 1.1   be5cb49   timing matches   +36.1 ps         +10.1 ps                     both modes, 0.001 ps
release run, both levels    065c232   SIGNOFF PASS x2  +36.1 ps  0      +10.1 ps  0         0        ``--release``, 57 minutes
800 ps, tile STA            be5cb49   setup fails      -63.3 ps  -6,254 +10.9 ps                     181 ends, SDC of 8c9fd85
800 ps, top STA             be5cb49   setup fails      -52.7 ps  -8,959 +10.1 ps                     379 ends, SDC of 8c9fd85
800 ps, flat                be5cb49   FLAT TIMING FAIL -63.3 ps         +9.0 ps                      3,261 ends, TNS -108.5 ns
tile at 800 ps              8c9fd85   slack, sdc pass  +18.4 ps  0      +10.4 ps                     flow's repair, SLVT
top at 800 ps               8c9fd85   slack fails      -18.7 ps         +9.3 ps                      scan_in[16] to tile 8
top, scan pins by tiles     95c3987   electrical fails +21.1 ps         +5.8 ps                      sc_ready lost its buffer
top, port nets kept         9b45f3d   slack pass       +22.3 ps         +8.2 ps                      before the chain budgets
budgets 40 ps, raised view  a3a123e   census                                                         tile 390, top 2,535
1.2 clean signoff, 1st      53d0689   stopped                                                        census on working build
budgets 32 ps, view -8 ps   8250af2   census                                                         tile 158, top 2,791
output by sign-off, pins    b434895   census                                                         tile 22, top 3,520
no hold repair before tree  735f895   census                                                         top 2,742
no margin after GRT         735f895   slack pass       +23.0 ps         +2.6 ps                      top 1,441 hold buffers
budget cases, both levels   735f895   slack fails                                                    as they should
flat, delays on tile pins   e9079fc   timer crash                                                    segmentation fault
1.2 clean signoff, 2nd      e9079fc   stopped                                                        flat segmentation fault
flat, pins guarded          cc2dd96   FLAT TIMING FAIL -143.8 ps                                     SS run, from a scan port
1.2 clean signoff, 3rd      cc2dd96   stopped                                                        flat -143.8 ps, scan port
flat, scan ports excepted   4334c57   FLAT TIMING PASS +18.4 ps                                      SS run, working build
clock entry 0.79 in toml    a758a63   sdc, no period                                                 limits' entry binds first
target_ns 0.79              a758a63   sdc fails                                                      target/clk, as it should
1.2 clean make signoff      4334c57   SIGNOFF PASS x2  +18.4 ps  0      +7.2 ps   0         0        90 minutes, all checks
hand-off SDC, release 1.2   332be8b   timing matches   +23.5 ps         +7.2 ps                      9 runs, 888.8 ps +88.8 ps
release run, tile           4334c57   SIGNOFF PASS     +18.4 ps  0      +10.4 ps  0         0        ``--release``, 28 checks
release run, top            332be8b   SIGNOFF PASS     +23.5 ps  0      +7.2 ps   0         0        ``--release``, 30 checks
census, 735f895 rebuilt     735f895   census           +19.8 ps         +4.6 ps                      top 1,441, flow's slacks
census, 4334c57 1st         4334c57   census           +11.6 ps         +7.0 ps                      top 2,222, as clean run
census, 4334c57 2nd         4334c57   census           +11.6 ps         +7.0 ps                      top 2,222, same bytes
census, 4334c57's SDC       735f895   census           +11.6 ps         +7.0 ps                      top 2,222, same bytes
census, 735f895's SDC       4334c57   census           +19.8 ps         +4.6 ps                      top 1,441, same bytes
census, 8a8fa08's SDC       735f895   census           +19.8 ps         +4.6 ps                      top 1,441, same bytes
census, density 0.63        735f895   census           +12.5 ps         +4.9 ps                      top 1,746
census, density 0.63        4334c57   census           +3.9 ps          +4.9 ps                      top 1,411
census, density 0.61        735f895   census           +12.7 ps         +3.0 ps                      top 1,684
census, density 0.61        4334c57   census           +13.5 ps         +6.3 ps                      top 1,833
boundary slack, 1.2 build   4334c57   SS and FF                                                      SRAM setup +107.5 ps
tree, SRAM two up, moves    8bf1016   tree, top                                                      1,541; inputs ahead dropped
tree, drivers two behind    8bf1016   tree, top                                                      1,304; functional 151 to 304
tree, budget less 18 ps     8bf1016   tree, top                                                      1,084; driven pins 274
tree, drivers one behind    8bf1016   tree, top                                                      1,105; functional 256
tree, tile lead 15 / 19 ps  8bf1016   tree, top                                                      1,028 / 989; not kept
tree, from receiving tile   8bf1016   tree, top                                                      926; driven pins 114
tree, hold margin 0 / -0.1  8bf1016   tree, top                                                      797 / 915; not kept
top, SRAM two up, first ECO 8bf1016   ECO, flow STA    -9.67 ps                                      1,100; ECO setup margin
top, ECO removal, 1st build 8bf1016   ECO, flow STA    +12.9 ps         +3.2 ps                      867; 237 taken out
tree, SRAM at net driver    8bf1016   tree, top                                                      pins to 266.7 ps; not kept
tree, SRAM tap, +1 / +2     8bf1016   tree, top                                                      SRAM class 187 / 589
tree, SRAM nearest driver   8bf1016   tree, top                                                      SRAM class 0, mean +4 ps
top, new place, 1 SRAM net  8bf1016   ECO, flow STA    -1.62 ps         +5.8 ps                      744; mean 13 ps later
tree, SRAM own branch       8bf1016   tree, top                                                      3 to 7 buffers, too late
tree, SRAM one level up     8bf1016   tree, top                                                      SRAM class 260; not kept
tile chain outputs in flow  e374528   SIGNOFF PASS     +18.4 ps  0      +8.4 ps   0         0        tile 11 hold buffers
top, SRAMs two levels up    f673c58   slack pass       +17.3 ps  0      +5.1 ps                      top 743 hold buffers
flat, working build         f673c58   FLAT TIMING FAIL                  -0.5 ps                      FF: cluster inputs
top, inputs 20 ps early     9a219cc   slack pass       +17.1 ps  0      +5.1 ps                      top 782 hold buffers
flat, working build         9a219cc   FLAT TIMING PASS                  +3.6 ps                      FF run
hand-off SDC, tile clocks   90b90a9   timing matches   +17.3 ps         +5.1 ps                      both modes, 0.001 ps
1.3 clean, 1st start         507a5b6   stopped                                                        flat FF hold -0.5 ps
1.3 clean make signoff      9a219cc   SIGNOFF PASS x2  +17.1 ps  0      +3.6 ps   0         0        85 minutes, all checks
budget cases, release build 515292e   slack fails                       -18.8 ps                     and -20.9 ps, as they should
boundary slack, 1.3 build   9a219cc   SS and FF                                                      SRAM setup +73.2 ps
views and hand-off timing   c3b138e   all pass         +17.1 ps         +5.1 ps                      0.001 ps of sign-off
release run, tile           c3b138e   SIGNOFF PASS     +18.4 ps  0      +8.4 ps   0         0        ``--release``, 28 checks
release run, top            c3b138e   SIGNOFF PASS     +17.1 ps  0      +5.1 ps   0         0        ``--release``, 30 checks
ECO 1, root nets, margin 10 b61e1bf   ECO, flow STA    -110.8 ps                                      before repair -1,292 ps
ECO 2, nearest net          b61e1bf   ECO, flow STA    +14.9 ps                                       ECO paths only
ECO 3, setup margin 25      b61e1bf   slack pass       +15.7 ps  0      +5.1 ps                      equiv pass; clocks fail 113.7 ps
ECO 4, gate by tree buffer  77e5de3   clocks fail      +17.0 ps  0      +5.1 ps                      slew 84.955 ps at TT
ECO 5, ICGx3 gate           77e5de3   slack pass       +16.4 ps  0      +5.1 ps                      clocks pass; 448 cells added
ECO checks, working build   86ecfbf   all pass                          +3.6 ps                      flat FF; census top 784
views, ECO working build    77e5de3   MANIFEST FAIL                                                  top report hard-wired; 63c9a30
1.4 clean, 1st start        86ecfbf   SIGNOFF ERROR                                                  --release with --record; stopped
1.4 clean make signoff      86ecfbf   PASS x2, ECO 30  +16.4 ps  0      +3.6 ps   0         0        65 min; ECO record bar fails
release run, ECO            0d614ef   SIGNOFF PASS     +16.4 ps  0      +5.1 ps   0         0        ``--release``, 31 checks
views and hand-off, ECO     da8e58a   all pass         +16.4 ps         +5.1 ps                      9 runs, manifest pass
1.4 build, this machine     c42b1cf   GDS                                                            reference; sign-off stopped
strict admission, RTL       scratch   BENCH FAIL                                                     workload 77-cycle interval
models, 1.4 hand-off script c42b1cf   MODEL ARCS FAIL                                                41 scan inputs each top model
1.5 clean make signoff      f2f33c4   PASS x3          +16.4 ps  0      +3.6 ps   0         0        --release; layouts equal c42b1cf
views and hand-off, 1.5     f2f33c4   all pass         +16.4 ps         +5.1 ps                      models' arcs pass; 9 runs x2
output buffer example       41a6c26   BENCH PASS                                                     trace copy; slot at L + 3, 66 cycles
=========================== ========= ================ ========= ====== ========= ========= ======== =======================

The rows at 8bf1016 are the clock-plan trials of release 1.3, run on the
working build with edits to the top's flow scripts and constraints that
were not committed in that form; the last column gives the top's hold
buffers at that stage. Record *Clock plan at the top's boundaries* gives
each of them, and the commits that kept the chosen ones.

The ECO rows ran on the working build of release 1.3 with the strip mask
stage as it stood before the commit named; record *Release 1.4: strip mask
ECO* gives each of them. Their WNS is the flow's timing of the final
extraction for the first two and sign-off's top setup at SS for the rest.

Commits of the top's back-end runs are the one that holds the scripts in
their final form (5058af2); the intermediate layouts were made from working
copies of those scripts, as the records describe.

RTL freeze
==========

The RTL was frozen at commit 8f2e1e0, after the first full pass at both levels
had called for no change to it. Later RTL changes need a reason from a report,
a review or a failing test.

Records
=======

* ``first_synthesis.rst``: the planned and the real sizes
* ``top_placement.rst``: the west column and the east margin
* ``mutants.rst``: survivors and the tests that now catch them
* ``tile_clock_tree.rst``, ``tile_scan_port_buffers.rst``, ``tile_route.rst``,
  ``tile_signoff.rst``: the tile's back end and sign-off
* ``top_clock_tree.rst``, ``top_power_grid.rst``, ``top_route.rst``,
  ``top_signoff.rst``: the top's back end and sign-off
* ``clean_signoff.rst``: the clean ``make signoff`` run that release 1.0
  rests on
* ``handoff_sdc.rst``: the hand-off SDC against sign-off
* ``flat_timing.rst``: the whole block, flat, one corner a session
* ``top_eco.rst``: hold at the inputs repaired on the routed top
* ``release_1_1.rst``: the hold-buffer recovery of release 1.1 and the clean
  ``make signoff`` run that it rests on
* ``speed_grade_measure.rst``: release 1.1's layouts timed at 800 ps, with
  the failing endpoints by class
* ``release_1_2.rst``: the 1.25 GHz grade, the chain budgets at both ends and
  the clean ``make signoff`` run that release 1.2 rests on
* ``census_rise.rst``: why the top's hold buffers rose from 1,441 on the
  working build of 735f895 to 2,222 in the clean run of 4334c57
* ``clock_boundaries.rst``: setup and hold on both sides of the top's SRAM,
  input-port and chain-driver boundaries
* ``tile_chain_outputs.rst``: the tile's flow aimed at its chain-output
  budget
* ``clock_plan.rst``: the clock plan at the top's boundaries, with every way
  that was tried
* ``release_1_3.rst``: the hold-buffer recovery of release 1.3 and the clean
  ``make signoff`` run that it rests on
* ``release_1_4.rst``: the strip mask ECO on release 1.3's top, its stage,
  the attempts that shaped it and the clean run of release 1.4
* ``release_1_5.rst``: one end-of-event word a beat, with the strict
  admission rule that was tried, the timing models' missing arcs, the
  clean run of release 1.5 and the trace of the output buffer example

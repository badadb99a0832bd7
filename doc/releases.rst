==================
Abelia-SC releases
==================

Release 1.5
===========

Release 1.5 is release 1.4's build, rebuilt from scratch, with the input
held to one end-of-event word a beat and timing models that carry every
arc. It changes neither the RTL nor the layout: one clean ``make signoff``
with sign-off's release bars at commit f2f33c4 rebuilt every netlist, DEF
and GDS of release 1.4's last commit c42b1cf byte for byte (the GDS but its
date records) and passed at every level, recorded in the run record
*Release 1.5*. Release 1.4 is the build of commit c42b1cf; to rebuild it,
check out that commit into a fresh clone, link ``build/`` to an empty folder
and run ``make signoff``.

Changes
-------

* A beat carries at most one end-of-event word (*Abelia-SC interface*, Input
  stream), since a beat that closed two events while a third held an SRAM
  half left the last waiting for two slots (design review R21). The ECO
  copy's ``mask`` run ends with two parts that keep to the rule, and the
  case ``two_ends_one_beat`` breaks it and must fail the bench in CI.
* The constraints have a mode ``model``, in which ``make views`` writes the
  top's timing models, so that they carry the setup arcs of ``scan_in`` and
  ``scan_en``; ``make views`` checks the arcs of every model (R22).
* The specification and interface say how the input handles a beat, when
  ``cl_ready`` falls behind a waiting configuration word, which events are
  earlier than a configuration word, that a word to an unlisted address
  waits, when the output buffer's words come back, and the ``sc_ready``
  condition of the latency bound.

Release 1.4
===========

Release 1.4 adds the strip mask register at address 0x0A to the top, as a
functional ECO of release 1.3's signed-off top database. The tile, the
frozen RTL and testbench, and the scripts that build release 1.3 are
unchanged; the RTL, model and test changes are patches in ``eco/strip_mask``
that make applies to a copy. With the mask at 0 the block's function is
release 1.3's bit for bit. The figures come from one clean ``make signoff``
at commit 86ecfbf with sign-off's release bars, and from sign-off's release
run of the ECO configuration on that build at commit 0d614ef (SIGNOFF PASS,
31 checks), recorded in the run record *Release 1.4: strip mask ECO*.

Release 1.3 is the build of commit 796ddc4. Its design files are those of
its clean run at 9a219cc. It is also rebuilt by every ``make signoff`` of
release 1.4, whose first stages and the configuration ``signoff/abelia_sc.toml``
are release 1.3's; to rebuild it alone, check out 796ddc4 into a fresh clone,
link ``build/`` to an empty folder and run ``make signoff``.

Changes
-------

* The strip mask register (8 bits, reset 0): the cluster words of a masked
  strip are left out of their event, never counted toward 32 and never set
  ``dropped``, from the word after the configuration word on, the same beat
  included (*Abelia-SC specification*, Configuration registers).
* The ECO stage (``make strip-mask-eco``) on release 1.3's top, with its own
  sign-off configuration and ``[frozen]`` table, its project checks
  (``make strip-mask-checks``), census and hand-off targets.
* A project check measures the tile's mean insertion at each corner and
  holds the top's constraints to it (design review R19).

Targets and results
-------------------

================================= =========================== ========================== ==========================
Target                            Required                    Release 1.3                Release 1.4 (ECO)
================================= =========================== ========================== ==========================
Sign-off                          SIGNOFF PASS                PASS                       PASS, release bars
Cells added, moved, removed       600 added, none moved                                  448 added, 0 moved, 340
                                                                                         removed (listed)
Setup at SS, top / flat           2 ps below 1.3 at most      +17.1 / +18.4 ps           +16.4 / +18.4 ps
Hold at FF, top / flat            2 ps below 1.3 at most      +5.1 / +3.6 ps             +5.1 / +3.6 ps
Hold buffers, top / block         1,400 / 1,800               782 / 958                  784 / 960
Energy per cycle at TT, top       107.9 pJ                    107.4 pJ                   107.4 pJ
Scan                              all 40 chains shift         40,732 flops               40,740 flops
================================= =========================== ========================== ==========================

Release 1.3
===========

Release 1.3 recovers the area and power that release 1.2 spent on hold
buffers at three boundaries of the top, with the same function, testbench,
outlines and 800 ps grade. The RTL is unchanged (frozen at commit 8f2e1e0).
The figures come from one clean ``make signoff`` at commit 9a219cc, recorded
in the run record *Release 1.3*. Sign-off's release run passed at both levels on that run's build, at commit c3b138e with the run's ``runs/signoff.csv``: 28 checks at the tile and 30 at the top (run record *Release 1.3*, section Release run).

Release 1.2 is the build of commit d03a499, whose design files equal those
of its clean run at 4334c57. To rebuild it, check out that commit into a
fresh clone, link ``build/`` to an empty folder and run ``make signoff``.

Changes
-------

* The SRAMs clock ahead of the registers that drive them: each SRAM's clock
  buffer hangs two levels of the register tree above the leaf nearest it.
* The budget on the tile pins that the top drives counts from the receiving
  tile's clock pin plus the tile's mean insertion at each corner, less the
  hold uncertainty that the tile's check adds again. The hand-off SDC writes
  each tile clock pin's arrival for each corner.
* The top's ECO takes out hold buffers that keep 5 ps of hold to spare
  without their own delay, keeps 10 ps of setup in hand, and repairs the
  inputs' hold against a mean 20 ps earlier than the top's.
* The tile's flow times its chain outputs against the 32 ps that sign-off
  checks and keeps no hold margin after global routing.
* The top's flops and clock gates stay off SLVT.
* ``make boundary-slack`` gives setup and hold on both sides of the top's
  SRAM, input-port and chain-driver boundaries.

Targets and results
-------------------

================================= =========================== ========================== ==========================
Target                            Required                    Release 1.2                Release 1.3
================================= =========================== ========================== ==========================
Sign-off                          SIGNOFF PASS at both levels PASS, 27 and 29 checks     PASS, 27 and 29 checks
Setup at SS, tile / top / flat    met at 800 ps               +18.4 / +23.5 / +18.4 ps   +18.4 / +17.1 / +18.4 ps
Hold at FF, tile / top / flat     met                         +10.4 / +7.2 / +7.2 ps     +8.4 / +5.1 / +3.6 ps
Accumulate loop at SS, every tile one cycle                   +22.2 ps                   +28.7 ps
Hold buffers, tile / top / block  30 / 1,400 / 1,800 at most  22 / 2,222 / 2,574         11 / 782 / 958
Hold buffers at the SRAM inputs   150 at most                 658                        0
Hold buffers into tile pins       100 at most                 500                        14
Cells synthesized, tile / top     21,000 / 34,000 at most     10,683 / 21,783            10,683 / 21,936
Cell area, tile / top                                         1,756.9 / 5,506.0 um2      1,755.5 / 5,458.9 um2
Utilization after repair, tile    58% at the floorplan        63.2%                      63.2%
Power at TT, tile / top                                       2.847 / 134.4 mW           2.841 / 134.2 mW
Leakage at TT, tile / top                                     0.0186 / 1.056 mW          0.0174 / 1.062 mW
Energy per cycle, tile / top      no higher than release 1.2  2.278 / 107.5 pJ           2.273 / 107.4 pJ
Scan shift setup, tile / top      100 MHz                     +4.68 / +1.60 ns           +4.68 / +1.71 ns
Clock insertion, SS / FF          595 ps at most              362.6 / 224.4 ps           378.9 / 240.9 ps
Clock skew, SS / FF               100 ps at most              41.5 / 24.3 ps             75.3 / 42.5 ps
Throughput / latency              48 / 180 cycles             48 / 167 cycles            48 / 167 cycles
SLVT share, tile / top            32% at most                 10.4% / 4.2%               9.7% / 5.4%
Static IR drop, VDD / VSS         2.5% per rail               1.79% / 1.93%              1.79% / 1.93%
Outline, tile / top               2,950 / 83,000 um2          2,944 / 82,534 um2         2,944 / 82,534 um2
================================= =========================== ========================== ==========================

The hold-buffer limits of release 1.3 are the release's own targets; the
specification's limits stay at 150, 2,500 and 5,000. Energy per cycle is
the power at TT times the period. The top's power counts its eight SRAMs and
sixteen tiles (124.4 mW of the 134.2 mW).

Known limits
------------

* The SRAMs' clock wire loads one upper net of the register tree, which
  moves the top's mean clock arrival 13 ps later at FF and widens the top's
  spread at SS from 41 to 75 ps. The top's setup at SS fell from +23.5 to
  +17.1 ps, and the input ports take more hold buffers against flat timing's
  mean.
* The top's constraints state the tile's mean insertion at each corner as
  figures of the tile's sign-off; a new tile needs them measured again.

Release 1.2
===========

Release 1.2 is a 1.25 GHz speed grade of release 1.1: the same function,
testbench and outlines, signed off with a functional period of 800 ps at SS
where release 1.1 had 888.8 ps. The chip runs the block at 888.8 ps, where
every functional path has 88.8 ps more. The RTL is unchanged (frozen at
commit 8f2e1e0). The figures come from one clean ``make signoff`` at commit
4334c57, recorded in the run record *Release 1.2*. Sign-off's release run passed at both levels on that run's build: 28 checks
at the tile, at commit 4334c57 with the run's own ``runs/signoff.csv``, which
commit 332be8b records, and 30 at the top, at commit 332be8b (run record
*Release 1.2*, section Release run).

Release 1.1 is the build of commit be5cb49. To rebuild it, check out that
commit into a fresh clone, link ``build/`` to an empty folder and run ``make
signoff``.

Changes
-------

* The functional period is 800 ps at both levels, and the tile's chain
  budgets follow at half of it. The design descriptions' ``target_ns``
  states the grade, which sign-off's ``sdc`` check holds.
* Each tile pair's scan inputs sit on the die edge beside the even tile that
  they enter. Outside shift mode the paths from the scan inputs keep their
  hold but not their setup, since a scan flop takes its scan input only
  while ``scan_en`` is high.
* The tile's chain outputs must change no earlier than 32 ps after its mean
  clock arrival, plus the 8 ps of hold uncertainty, and the top puts the
  tile's chain-input budget on the tile pins that it drives. Each level's
  sign-off holds its end, and flat timing checks every chain input.
* The top keeps its data ports' nets from the repair after placement on,
  repairs hold only once the clock tree is built, and keeps no hold margin
  after global routing.
* ``make views`` writes the scan chains of both levels as DEF ``SCANCHAINS``
  and as tables, and the functional SDC at 888.8 ps, which ``make
  handoff-timing`` checks against the 800 ps runs.

Targets and results
-------------------

================================= =========================== ========================== ==========================
Target                            Required                    Release 1.1 (888.8 ps)     Release 1.2 (800 ps)
================================= =========================== ========================== ==========================
Sign-off                          SIGNOFF PASS at both levels PASS, 27 and 29 checks     PASS, 27 and 29 checks
Setup at SS, tile / top / flat    met at the period           +25.5 / +36.1 / +25.5 ps   +18.4 / +23.5 / +18.4 ps
Hold at FF, tile / top / flat     met                         +10.9 / +10.1 / +9.0 ps    +10.4 / +7.2 / +7.2 ps
Accumulate loop at SS, every tile one cycle                   +37.8 ps                   +22.2 ps
Hold buffers, tile / top / block  150 / 2,500 / 5,000 at most 30 / 2,239 / 2,719         22 / 2,222 / 2,574
Cells synthesized, tile / top     21,000 / 34,000 at most     10,177 / 21,266            10,683 / 21,783
Cell area, tile / top                                         1,708.7 / 5,434.7 um2      1,756.9 / 5,506.0 um2
Utilization after repair, tile    58% at the floorplan        61.5%                      63.2%
Power at TT, tile / top                                       2.519 / 122.5 mW           2.847 / 134.4 mW
Leakage at TT, tile / top                                     0.0130 / 1.055 mW          0.0186 / 1.056 mW
Energy per cycle, tile / top                                  2.239 / 108.9 pJ           2.278 / 107.5 pJ
Scan shift setup, tile / top      100 MHz                     +4.66 / +6.15 ns           +4.68 / +1.60 ns
Clock insertion, SS / FF          595 ps at most              361.2 / 226.9 ps           362.6 / 224.4 ps
Clock skew, SS / FF               100 ps at most              50.2 / 26.2 ps             41.5 / 24.3 ps
Throughput / latency              48 / 180 cycles             48 / 167 cycles            48 / 167 cycles
SLVT share, tile / top            32% at most                 7.5% / 3.8%                10.4% / 4.2%
Static IR drop, VDD / VSS         2.5% per rail               1.61% / 1.75%              1.79% / 1.93%
Outline, tile / top               2,950 / 83,000 um2          2,944 / 82,534 um2         2,944 / 82,534 um2
================================= =========================== ========================== ==========================

Energy per cycle is the power at TT times the period. The top's power
counts its eight SRAMs and sixteen tiles.

Known limits
------------

* Timing at the top rests on the tile's Liberty views and the SRAM's
  typical-only view, so the top's slacks are estimates; flat timing confirms
  the tile's part.
* Power rose with the clock. Per cycle the energy is close to release
  1.1's, as the table shows.

Release 1.1
===========

Release 1.1 recovers the area and power that release 1.0 spent on hold
repair, and closes the hand-off's open row. The RTL and the specification's
limits are those of release 1.0. Its figures come from one clean ``make
signoff`` at commit be5cb49, recorded in the run record *Release 1.1*, and
the release commit's RTL, constraints, flow scripts and sign-off
configuration equal those of that run, apart from a Makefile dependency that
a build from empty does not use (commit 9ad91b4). Sign-off's release run
passed at both levels on that run's build: 28 checks at the tile and 30 at the top, at commit 065c232 (run record
*Release 1.1*, section Release run).

Changes
-------

* The tile's chain inputs (``sat_in_*``, ``res_in_*``, ``scan_in``) have a
  minimum input budget of 35 ps after the mean clock arrival, derived from
  flat timing at FF. Flat timing checks every chain input of every instance
  against it, and reports the worst hold through them per instance.
* The scan chains of both levels are restitched after the clock tree so that
  each clock leaf's flops run in one stretch. Chains keep their flops,
  lengths and ports.
* Hold repair at the top may use the kit's RVT delay cells.
* ``make hold-census`` counts the hold buffers of both levels by class.
* The hand-off shift SDC leaves ``scan_en`` free, so that a timer reading
  the kit's own libraries clocks every register, and ``make handoff-timing``
  fails on any register without a clock.

Targets and results
-------------------

================================= =========================== ======================== ========================
Target                            Required                    Release 1.0              Release 1.1
================================= =========================== ======================== ========================
Sign-off                          SIGNOFF PASS at both levels PASS, 27 and 29 checks   PASS, 27 and 29 checks
Setup at SS, tile / top / flat    888.8 ps                    +20.5 / +17.0 / +20.5 ps +25.5 / +36.1 / +25.5 ps
Hold at FF, tile / top / flat     met                         +6.5 / +7.8 / +5.7 ps    +10.9 / +10.1 / +9.0 ps
Hold buffers, tile / top / block  150 / 2,500 / 5,000 at most 592 / 4,282 / 13,754     30 / 2,239 / 2,719
Cell area, tile / top             below release 1.0           1,768.6 / 5,649.8 um2    1,708.7 / 5,434.7 um2
Power at TT, tile / top           below release 1.0           2.587 / 124.1 mW         2.519 / 122.5 mW
Scan shift, top                   100 MHz                     +6.00 ns                 +6.15 ns
Clock insertion, SS / FF          595 ps at most              371.2 / 234.0 ps         361.2 / 226.9 ps
Clock skew, SS / FF               100 ps at most              47.7 / 33.1 ps           50.2 / 26.2 ps
Accumulate loop at SS, every tile one cycle                   +43.0 ps                 +37.8 ps
Throughput / latency              48 / 180 cycles             48 / 167 cycles          48 / 167 cycles
SLVT share, tile / top            32% at most                 8.1% / 6.2%              7.5% / 3.8%
Static IR drop, VDD / VSS         2.5% per rail               1.62% / 1.75%            1.61% / 1.75%
Outline, tile / top               2,950 / 83,000 um2          2,944 / 82,534 um2       2,944 / 82,534 um2
================================= =========================== ======================== ========================

Known limits
------------

* Timing at the top rests on the tile's Liberty views and the SRAM's
  typical-only view, so the top's slacks are estimates; flat timing confirms
  the tile paths.
* The inputs that the top drives into the tiles meet the tile's 35 ps budget
  only through the top's hold repair against the tile's view; no step aims
  at the budget, and flat timing fails a build in which they fall short.
* Sign-off counts each SRAM at 9.2 mW against the requirement's 3 mW, which
  is pessimistic for IR drop.
* DRC at the top is sampled, 171 of 855 windows a run.

Release 1.0 can be rebuilt from its commit: ``git checkout 9c689e3`` and
``make signoff`` from an empty ``build/`` (about 90 minutes).

Release 1.0
===========

Release 1.0 is the first hand-off of Abelia-SC to chip integration. Its
figures come from one clean ``make signoff`` run from an empty build, recorded
in the run record *Clean sign-off run*, and the release commit's RTL,
constraints, flow scripts and sign-off configuration equal those of that run.
Sign-off's release run (``signoff run --release``) passed at both levels on
that run's build: 28 checks at the tile and 30 at the top (run record *Clean
sign-off run*, section Release run).
The repository keeps no tags, so release 1.0 carries none; its design files
are those of commit 9c689e3.

Design
------

* ``abelia_sc``: the top, with the seed picker, the road table, the strip
  SRAM ping-pong, the satellite streamer, the result collector and the output
  buffer, and eight 64x64 strip SRAMs.
* ``road_tile``: the road tile, eight lanes, hardened once and placed sixteen
  times in two rows of eight.
* RTL frozen at commit 8f2e1e0; ``LANES`` = 8.

Targets and results
-------------------

=================================== ============================= ======================================
Target                              Required                      Release 1.0
=================================== ============================= ======================================
Sign-off                            SIGNOFF PASS at both levels   PASS, tile 27 checks, top 29 checks
Clock at SS (0.63 V, 100 C)         888.8 ps                      setup +20.5 ps tile, +17.0 ps top,
                                                                  +20.5 ps flat
Hold at FF                          met                           +6.5 ps tile, +7.8 ps top, +5.7 ps flat
Scan shift                          100 MHz                       +6.00 ns; 40 chains shift through
Clock insertion, every flop         595 ps at most                371.2 ps SS, 234.0 ps FF
Clock skew, every flop              100 ps at most                47.7 ps SS, 33.1 ps FF
Accumulate loop, every tile         one cycle                     +43.0 ps SS in each of the 16 tiles
Throughput                          one event per 48 cycles       48 cycles
Latency                             180 cycles at most            167 cycles, worst over all bench runs
SLVT share                          32% at most                   8.1% tile, 6.2% top
Static IR drop                      2.5% per rail                 VDD 1.62%, VSS 1.75% (top plus tile)
Outline                             tile 2,950 um2, top 83,000    2,944 um2 and 82,534 um2
=================================== ============================= ======================================

Hand-off views
--------------

``make views`` writes, with a manifest: the top's GDS, LEF, netlist, Liberty
at SS, TT and FF, SPEF and SDC by mode; the tile's GDS, LEF, Liberty at SS,
TT and FF, netlist and SPEF; and the per-instance report of flat timing at SS
and FF. *Abelia-SC integration notes* describes them.

Known limits
------------

* Timing at the top rests on the tile's Liberty views and the SRAM's
  typical-only view, so the top's slacks are estimates; flat timing confirms
  the tile paths.
* Sign-off counts each SRAM at 9.2 mW against the requirement's 3 mW, which
  is pessimistic for IR drop.
* DRC at the top is sampled, 171 of 855 windows a run.
* In shift mode, a timer that reads the kit's stock clock-gate model sees
  shift hold 1.4 to 2.5 ps better than sign-off, since it leaves the
  registers behind the clock gates untimed; ``make handoff-timing`` fails at
  SS and TT on it (2.3 and 2.5 ps against the 2 ps allowed), and it stands
  as the one row of the pending list.
* The tile has 10,177 cells against the requirements' 23,000; the chain
  carries only the 35 bits a lane that the tile reads.

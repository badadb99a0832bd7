Release 1.4: strip mask ECO
===========================

Release 1.4 adds the strip mask register (address 0x0A) to the top as a
functional ECO of release 1.3's signed-off top database. The tile, the
frozen RTL, the testbench and every script that builds release 1.3 stay as
they are, so ``make`` still rebuilds release 1.3's databases; the RTL, model
and test changes are patches in ``eco/strip_mask``, which make applies to a
copy in ``build/strip_mask/src``. The change was reviewed before the patch
was written (*Abelia-SC design review*, Strip mask ECO).

The ECO stage
-------------

``make strip-mask-eco`` runs on release 1.3's final top (the output of
``make top-eco``):

#. The patched RTL is synthesized with release 1.3's synthesis script and
   constraints (21,217 cells, 9,172 registers).
#. ``scripts/eco_patch.py`` simulates the patched netlist and release 1.3's
   routed netlist in functional mode on the same random values of the
   inputs, register states and macro outputs (16,384 values per net, in
   chunks of different densities). An end (register, clock-gate enable,
   macro input, output) is changed where its next value differs, or where
   logic carries a new register to it. 147 ends changed (103 differ in the
   simulation, 44 more are reached from the mask register): the 96 count
   flops, the 8 SRAM write enables, ``dropped``, ``queue_head[8]`` and
   ``queue_tail[8]`` of event control, and the enables of the 8 write gates
   and 32 bank gates. The mask register's 8 flops and its clock gate are new.
   Each changed cone is copied back from the end until a net of the routed
   netlist carries the same values; logic reached from the new register is
   always copied. 376 cells were copied (8 flops, 1 clock gate, 367 logic
   cells), 147 pins reconnected, and 340 cells that then drove nothing were
   swept (313 logic cells and 27 repair buffers of the old cones).
#. ``flow/abelia_sc/functional_eco.tcl`` places the new cells at the mean of
   what they connect to, with every other cell locked, gives each reused
   signal the nearest of the nets that carry it (161 and then 22 inputs
   moved), places the new clock gate by the tree buffer that drives it with
   its flops gathered round it, and puts one mask flop into each of the top's
   chains 32 to 39, ahead of that chain's nearest flop. Repair may size and
   buffer only the new cells and the nets that the edits made or changed (70
   slew buffers and 2 hold buffers), the nets that changed lose their wires,
   and the router routes them again before fill.
#. The flow reports and streams the result as its own variant, merged with
   the tile's GDS, and ``scripts/eco_reroute.py`` compares the DEF with
   release 1.3's.

The stage took 90 s on the working build, with other runs beside it.

Attempts
--------

The stage's placement and repair took four runs to reach sign-off's bars on
the working build (rows in the run table):

* First run: new cells at the mean of their neighbours, each reused signal
  taken from the net whose driver is not a buffer. That is the root of a
  buffer tree: ``u_reset_pipe.rst_local_n`` then drove 64 pins (335 fF) and
  an OR2 drove 46, and the worst path before repair was -1,292 ps at SS.
  The repair could not buffer those nets, which it was told to keep, and
  the final extraction gave -110.8 ps at a bank gate's enable.
* The nearest net of the same signal, and repair allowed on every net that
  gained a pin: the ECO's own paths came to +14.9 ps at SS in the flow's
  extraction, with 10 ps of setup margin in the repair.
* A setup margin of 25 ps: the ECO's paths +20.4 ps in the flow. Sign-off
  passed equivalence and slack (setup +15.7 ps, hold +5.1 ps), but clocks
  failed: the clock slew at the mask flops was 113.7 ps at TT (60 at most),
  since the new ICGx1 drove eight flops spread over the west column and no
  tree was built below it.
* The gate by its tree buffer with its flops round it (84.955 ps, still
  over), then the ICGx3 size: clocks pass, setup +16.4 ps and hold +5.1 ps.

Setup
-----

The worst setup path at SS is release 1.3's own, from ``sc_ready`` into the
output buffer, whose cells the ECO did not touch. Its budget counts from the
register nearest the mean clock arrival at all corners, and with eight more
registers that is another register, 0.8 ps later at SS
(``u_satellite_streamer.seed_payload[158]`` at 395.2 ps against
``sat_data[187]`` at 394.4 ps), so the slack moved from +17.1 to +16.4 ps.
The ECO's own paths (those through the copied cells) have +18.3 ps at SS
and +31.6 ps of hold at FF in the flow's timing of the final extraction,
measured on the working build of 86ecfbf, whose ECO layout equals the clean
run's byte for byte. Sign-off's reports list only the worst paths, which are
release 1.3's.

Nets routed again
-----------------

The DEFs before and after differ in 1,175 nets: 448 are new, 689 lost their
wires in the stage (the nets of new, removed and restitched pins), and 38
were changed by the router on its own. These are neighbours of the new
wires that the detailed router ripped up to clear its own violations; one
of them is the clock leaf ``clknet_leaf_126_clock_logic``. Their names are in
``build/strip_mask/eco/rerouted.txt``.

Clean run
---------

One run of ``make signoff SIGNOFF_ARGS=--release`` at commit 86ecfbf, from a
fresh clone whose ``build/`` was a link to an empty folder, built the tile,
release 1.3's top and the ECO on it, signed off the three configurations with
every check and sign-off's release bars, and ran the floorplan check, the
project's checks of both top builds and both censuses. Thread counts were
the Makefile's: 8 for the tile's flow, 4 for the top's flow and the ECO, 12
jobs for sign-off. It ran from 15:00 to 16:05 UTC (65 minutes)::

   SIGNOFF PASS road_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_sc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): energy_per_cycle_pj
   SIGNOFF FAIL abelia_sc_strip_mask (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   FLOORPLAN CHECK PASS          (tile and top)
   PASS tile_insertion: TILE INSERTION PASS
   PASS scan_shift_abelia_sc: SCAN SHIFT PASS (abelia_sc, 40 chains, 40740 flops)   (ECO build)
   PASS reset_xcheck: XCHECK PASS                                                   (patched RTL)
   PASS flat_timing_slow: FLAT TIMING PASS                                          (ECO build)
   PASS flat_timing_fast: FLAT TIMING PASS                                          (ECO build)
   PASS slvt_share: SLVT CHECK PASS                                                 (ECO build)
   PASS ir_split: IR SPLIT PASS                                                     (ECO build)
   make signoff failed: abelia_sc_strip_mask

A first start of the same run at 14:42, with ``SIGNOFF_ARGS="--release
--record"``, ended each sign-off at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
and was stopped; its build folder was emptied before the run above.

A first ``make views-strip-mask`` on the working build failed its manifest
(``build/signoff/abelia_sc/report.json is missing``), since the manifest
named release 1.3's top report and GDS. Commit 63c9a30 has make name the
report, GDS and stage of the build that it hands off.

Every check of the ECO configuration passed, DRC, LVS, equivalence, the
RTL comparison, the gate-level bench and ``frozen`` among them, and so did
every project check of both top builds. The one failure is a release bar:
``runs/signoff.csv`` had been recorded from the working build by runs of the
single checks, which left out the goal figure ``energy_per_cycle_pj``. The
ECO's rows were recorded again on the clean run's build (``--record --only``
bench, size, placement, routing, slack, exceptions, constrained, power,
frozen and goals), equal to the working build's but for that added row, and
committed as 0d614ef. Sign-off's release run of the ECO configuration then
ran on the clean run's build at that commit (section Release run).

The tile, release 1.3's top and the ECO build of this run are the working
build's byte for byte (netlists and DEFs; GDS by ``scripts/gds_digest.py``),
and the tile's netlist, DEF and LEF equal those of a build of release 1.3's
commit 796ddc4 on this machine.

================================= ======================== ========================
Figure (clean run at 86ecfbf)     Release 1.3              Release 1.4 (ECO)
================================= ======================== ========================
Cells added / removed / resized                            448 / 340 / 0
Cells moved                                                0
Nets routed again                                          1,175
ECO cells by kind                                          367 logic, 8 flops, 1
                                                           clock gate, 70 slew
                                                           buffers, 2 hold buffers
Setup at SS: top / flat           +17.1 / +18.4 ps         +16.4 / +18.4 ps
Hold at FF: top / flat            +5.1 / +3.6 ps           +5.1 / +3.6 ps
Hold at SS, top                   +24.6 ps                 +24.7 ps
Loop, every instance              +28.7 SS / +364.1 FF ps  the same
Insertion SS / FF                 378.9 / 240.9 ps         378.9 / 240.9 ps
Skew SS / FF                      75.3 / 42.5 ps           75.2 / 42.5 ps
Hold buffers top / block          782 / 958                784 / 960
Hold buffers by class, top        scan hop 223, inputs     scan hop 225, the rest
                                  461, into tile pins 14,  the same
                                  from tile pins 82,
                                  functional 2
Power at TT, top                  134.246 mW               134.275 mW
Energy per cycle at TT, top       107.40 pJ                107.42 pJ
Leakage at TT, top                1.0618 mW                1.0621 mW
IR, VDD / VSS                     1.40% / 1.57%            1.40% / 1.57%
SLVT share, top                   5.4%                     5.5%
Cell area, top                    5,458.9 um2              5,472.2 um2
Top chains 32 to 39               1,145 and 1,146 flops    1,146 and 1,147 flops
Shift setup at SS                 +1.709 ns                +1.708 ns
ECO stage                                                  90 s
ECO sign-off                                               about 19 minutes (15:37
                                                           to 15:56), DRC 1,212 s
================================= ======================== ========================

Release run
-----------

``signoff run signoff/abelia_sc_strip_mask.toml --release -j 12`` ran at
commit 0d614ef, in a clone whose ``build/`` was the clean run's build, with
its own output folder (``build/signoff_release/abelia_sc_strip_mask``), from
16:06 to 16:33 UTC::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS abelia_sc_strip_mask: 31 passed; not applicable: antenna, rebuilt, faults

Its mutants kept the four survivors of release 1.3, all in the tile's RTL;
none lies in the mask logic.

Hand-off
--------

``make views-strip-mask`` and ``make handoff-timing-strip-mask`` ran at
commit da8e58a on the clean run's build, with the release run's folder as
the ECO's sign-off (``STRIP_MASK_SIGNOFF_DIR``), from 16:34 to 16:48 UTC. The
manifest passed (``Sign-off of abelia_sc: SIGNOFF PASS, setup +16.4 ps, hold
+5.1 ps``), and so did both scan chain descriptions; chains 32 to 39 hold
1,146 and 1,147 flops. The hand-off SDC matched sign-off in every run::

   PASS func SS        setup   +16.360 ps   hold  +24.715 ps
   PASS func FF        setup  +170.412 ps   hold   +5.117 ps
   PASS shift SS       setup +1707.976 ps   hold  +24.715 ps
   PASS func_888p8 SS  setup  +105.160 ps   hold  +24.715 ps

and TT of each mode, nine runs in all.

The patched copy
----------------

``make strip-mask-copy`` was seen to fail on three bad inputs in a scratch
clone of commit 6be82fa, and to pass again once each was undone:

* with ``eco/strip_mask/test.patch`` removed::

     make: *** No rule to make target 'eco/strip_mask/test.patch', needed by 'build/strip_mask/src/applied'.  Stop.

* with a line of ``rtl/top/strip_writer.v`` that a hunk's context holds
  changed by one space::

     Hunk #3 FAILED at 92.
     1 out of 3 hunks FAILED -- saving rejects to file rtl/top/strip_writer.v.rej

* with the model's bin-edge test changed from ``et >= edge`` to
  ``et > edge``, outside every hunk of the model patch::

     tests/cases/config.beats.hex build/strip_mask/cases/config.beats.hex differ: byte 30235, line 374
     the patched model changes tests/cases/config.beats.hex

A hunk whose line numbers alone are off by one still applies (``patch``
reports the offset), since its context matches.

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
The ECO's own paths have +18.3 ps at SS and +31.6 ps of hold at FF in the
flow's timing of the final extraction.

Nets routed again
-----------------

The DEFs before and after differ in 1,175 nets: 448 are new, 689 lost their
wires in the stage (the nets of new, removed and restitched pins), and 38
were changed by the router on its own. These are neighbours of the new
wires that the detailed router ripped up to clear its own violations; one
of them is the clock leaf ``clknet_leaf_126_clock_logic``. Their names are in
``build/strip_mask/eco/rerouted.txt``.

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

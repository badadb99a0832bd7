=============================
Abelia-SC integration notes
=============================

Abelia-SC is delivered as one hard macro, ``abelia_sc``, with the sixteen road
tiles and the eight strip SRAMs inside it. This note gives what the chip needs
to place, connect, clock, time, power and test it. Port behaviour is in
*Abelia-SC interface* and the function in *Abelia-SC specification*. Every
figure here comes from the clean build and sign-off run of release 1.3 at
commit 9a219cc, in the run record *Release 1.3*. Release 1.4, the strip mask
ECO build, keeps the macro's ports and pins and is covered in its own section
at the end, and so is release 1.5, which is that build with the input held
to one end-of-event word a beat and timing models that carry every arc.

Outline and pins
================

The macro is 443.016 x 186.3 um (82,534 um2), with the origin at its lower
left corner. Signals use M1 to M7, and M8 and M9 carry only the supply mesh,
which covers the whole macro (see Power).

============= ====== ========================================================= =====
Edge          Layer  Pins                                                      Count
============= ====== ========================================================= =====
south         M5     ``cl_data`` (146 bits), ``cl_ready``, ``rst_n``,          166
                     ``scan_en``, ``scan_in`` (16), ``clk``
south         M7     ``cl_data`` (110 bits), ``cl_valid``, ``scan_in`` (8)     119
north         M5     ``sc_data`` (40 bits), ``sc_valid``, ``scan_in`` (11),    75
                     ``scan_out`` (23)
north         M7     ``sc_data`` (24 bits), ``sc_ready``, ``scan_in`` (5),     47
                     ``scan_out`` (17)
whole macro   M9     ``VDD`` and ``VSS`` straps                                2
============= ====== ========================================================= =====

Clusters enter on the south edge, under the tile rows, and superclusters
leave on the north edge, so the clustering partition sits south of the macro
and the sorter north of it. The scan inputs of the tile chains (``scan_in[0]``
to ``scan_in[31]``, four for each pair of tiles) sit on the edge beside the
tile that they enter: pairs 0 to 3 on the south edge under tiles 0, 2, 4 and
6, pairs 4 to 7 on the north edge over tiles 8, 10, 12 and 14. The top's own
chains (``scan_in[32]`` to ``scan_in[39]``) and every ``scan_out`` sit with
the streams at the west column. The LEF abstract gives every pin's exact
shape.

Clock
=====

``clk`` is the only clock. The chip runs it at 888.8 ps (1.125 GHz) in
functional mode and at 10 ns in scan shift. The macro is built and signed off
as a faster grade, with a functional period of 800 ps (1.25 GHz), so every
functional setup check has 88.8 ps more at the chip's clock. The clock enters
on M5 at x = 254.5 um on the south edge, under the middle of the tile rows. The tree inside the macro runs from that pin to every
flop, the tiles' included.

The insertion delay from the pin to the flops, measured by flat timing with
both levels' netlists and parasitics:

====== ================== ======= ===================================
Corner Pin to flop (ps)   Skew    Tiles' flops (ps)
====== ================== ======= ===================================
SS     303.7 to 378.9     75.3 ps 326.2 to 338.7
FF     198.4 to 240.9     42.5 ps 200.2 to 209.5
====== ================== ======= ===================================

Both stay inside the 595 ps insertion cap and the 100 ps skew budget, so the
chip's tree can balance the macro to the neighbouring partitions at 595 ps
with at least 216 ps to spare at SS. The per-instance report gives the range
for each tile instance. For balancing, the macro behaves as one sink whose
internal latency is the mean over the top's registers in the next table,
about 365 ps at SS and 228 ps at FF. The top's own registers are spread
wider than the tiles' (75 ps at SS), because the SRAMs' clock hangs on one
upper net of the top's register tree (below).

Clock plan inside the macro
---------------------------

Two boundaries inside the macro are clocked on purpose apart from the
registers around them, so that they need no hold buffers.

The strip SRAMs clock ahead. Each SRAM's model asks its inputs to hold
50 ps after its clock, so each SRAM's clock buffer hangs two levels of the
register tree above the leaf buffer nearest it. The plan puts the SRAM
clock pins about 45 ps ahead of the registers that drive them at FF. On the
release build (``make boundary-slack``), in ps:

====== ================ ================ ================== ========================
Corner SRAM clock pins  Registers that   Registers that     SRAM inputs, worst setup
                        drive the SRAMs  capture read data  and hold slack
====== ================ ================ ================== ========================
SS     274.4 to 284.7   350.1 to 372.2   353.6 to 366.1     +73.2 and +78.3
FF     175.4 to 186.0   215.4 to 237.2   215.7 to 224.9     +396.6 and +8.5
====== ================ ================ ================== ========================

The SRAMs' read paths gain what their input paths lose: read data reaches
its registers with at least +100.0 ps of hold at SS and +139.8 ps at FF.

The top's registers that drive the tiles' chain inputs (tile 0's satellite
inputs from the streamer, and the even tiles' scan inputs from the scan
ports) stay on the register tree. The budget on those pins counts from the
receiving tile's clock pin plus the tile's own mean insertion behind it at
each corner, as the tile's sign-off measures it (175.8 ps at SS, 128.9 ps
at TT and 102.6 ps at FF), so it holds the tile's own 35 ps exactly. At FF
the earliest satellite input meets it with +14.1 ps and the earliest scan
input with +36.4 ps, and the hold-buffer census counts 14 buffers into tile
pins, where release 1.2 had 500.

Port budgets
============

Every port is registered next to its pin. The budgets count from the mean
clock arrival over the top's registers, measured in the signed-off layout.
The constraints take one register nearest that mean as the reference:

====== ============================ ===================================
Corner Mean arrival at the top's    Reference register, early and
       registers (ps)               late arrival (ps)
====== ============================ ===================================
SS     364.7                        335.1 and 394.4
TT     276.9                        255.2 and 298.6
FF     228.4                        210.1 and 246.7
====== ============================ ===================================

At each interface the chip must meet these, with the clock edge taken as the
edge that reaches the macro's registers at that arrival:

====================================== ==================================================
Interface                              What the chip must meet
====================================== ==================================================
``cl_*``, ``sc_ready``, ``rst_n`` in   a new value no earlier than the edge (0 ps hold
                                       budget), and stable by 400 ps after it
``sc_*``, ``cl_ready`` out             each output changes after the edge and is stable
                                       by 888.8 - 355 ps after it, so the chip's capture
                                       has 355 ps
``scan_in``, ``scan_en`` in            shift mode: 3 ns after the edge at most, 0 ps hold
``scan_out`` out                       shift mode: 3 ns budget on the chip's side
====================================== ==================================================

The timing models carry a check of each of these budgets: a setup and a hold
arc to ``clk`` on every input that the macro reads, and a clock-to-output arc
on every output, the scan ports included. Only the reserved bits of the
cluster words (bits 40 to 63 of each word, 96 inputs) are read by nothing and
have no arc. The setup arcs of ``scan_in`` and ``scan_en`` stand in the
models whatever the mode. In functional mode, where ``scan_en`` is low, the
chip leaves the setup of the scan ports out, as ``abelia_sc_func.sdc`` does.

The hand-off SDC of each mode (``abelia_sc_func.sdc``, ``abelia_sc_shift.sdc``)
writes these budgets out in plain SDC, with the reference arrival as a figure
for each corner. Set ``abelia_sc_corner`` to SS, TT or FF before reading it (SS
is the default). Read with the hand-off netlist, SPEF and Liberty, it gives
sign-off's setup and hold slacks in both modes to 0.001 ps at every corner
(run record *Hand-off SDC against sign-off*, and run record *Release 1.3*).

Besides the port budgets, both files put the tile's chain budget on the tile
pins that the top drives, tile 0's satellite inputs and the even tiles' scan
inputs, as output delays from 35 ps to half the period after the receiving
tile's mean clock arrival. They count from each tile's clock pin, whose
early and late arrival both files give for each corner, and take in the
tile's own insertion at that corner, so their values change with the corner
(at FF, -129.6 ps and 297.4 ps from the pin). Inside the macro these take
the place of the tile model's own checks on those pins, so that the top
holds what it drives into a tile to the same 35 ps that the tile's own chain
inputs were signed off with. Outside shift mode the paths from the scan
inputs keep their hold but not their setup.

The functional file holds the 800 ps period at which the views are signed
off. The hand-off also carries the functional SDC at the chip's clock,
``abelia_sc_func_888p8.sdc``, in which every line but the clock period is that
of ``abelia_sc_func.sdc``. This is the file to time the macro with in the
chip. Every functional path of the macro is a single-cycle path of ``clk``, so
its hold slacks are those of the 800 ps file and its setup slacks are 88.8 ps
larger.

``make handoff-timing`` checks this. After it has timed the views with both
800 ps files at SS, TT and FF against sign-off, it times them with the
888.8 ps file at the same corners and compares each run with the 800 ps
functional run of its corner. A run passes only when

* the file differs from ``abelia_sc_func.sdc`` in the clock period alone, and
  that period is 888.8 ps,
* every register clock pin gets a rising clock edge,
* the worst hold path is the 800 ps run's, with its slack within 0.001 ps, and
* the worst setup slack is at least the 800 ps run's plus 88.8 ps, within
  0.001 ps.

On the release build, the views gave these worst functional slacks (ps):

====== =============== =============== ==============
Corner Setup at 800 ps Setup at 888.8  Hold, both
====== =============== =============== ==============
SS     +17.1           +105.9          +24.6
TT     +119.8          +208.6          +15.2
FF     +170.4          +259.2          +5.1
====== =============== =============== ==============

Each run prints its worst setup and hold slack with the path.

The shift SDC leaves ``scan_en`` free, where the block's own sign-off holds it
at 1. With the kit's stock clock gate model (``ICGx*``), the open timer
disables the gate's clock arc while its test enable is held at 1, so a case
analysis on ``scan_en`` would leave the registers behind the 182 clock gates
without a clock, 7,262 of the 9,188 register clock pins. Read the file as it
is, and add no case analysis on ``scan_en`` for shift timing. With
``scan_en`` free, both inputs of every scan flop are timed at the 10 ns
shift clock, and ``scan_en`` itself is timed against its 3 ns budget at
every scan flop, clock gate and tile. Its slack is at least 5,560 ps for
setup at SS and 27.9 ps for hold at FF. Sign-off never times ``scan_en``.
Its shift setup figure at SS (1,709 ps) is the path from ``scan_in[16]`` to
``u_tile_08/scan_in[0]``, which the tile's budget on the pin (half of the
10 ns, counted from the tile's clock) leaves 1.7 ns behind the port's own
3 ns.

Hold at the input ports is at least +20.2 ps at FF against the top's mean
(``sc_ready``, ``make boundary-slack``). Flat timing, which counts from the
mean over every flop of the macro, 17 ps earlier, finds no hold path at FF
under +3.6 ps (``sc_ready`` into ``u_output_buffer.sc_data[40]``).

Reset
=====

``rst_n`` is synchronous and active low, and needs a running clock. It passes
three register stages before it reaches the logic. If ``rst_n`` is sampled
low at edge ``t``, ``cl_ready`` and ``sc_valid`` are low after edge ``t + 1``,
and every flop is in reset after edge ``t + 3``. Once it is sampled high at
edge ``t'`` and after, the logic runs from edge ``t' + 3``.

=============== ================================= =====================================
Port            While reset is asserted           First cycle after reset
=============== ================================= =====================================
``cl_ready``    low                               high after edge ``t' + 3``; a beat
                                                  offered in that cycle is taken
``sc_valid``    low                               low until the first supercluster
``sc_data``     not valid                         not valid until ``sc_valid``
``scan_out``    chain data only in shift mode     as in reset
=============== ================================= =====================================

A reset clears every event in flight and every buffered word, and returns the
configuration (seed threshold, road table) to its reset values. The SRAM
contents are not cleared.

Scan
====

Every flop is a scan flop, with a multiplexed scan input. ``scan_en`` high
selects shift, and it is also the test enable of every clock gate. It must be
held low in functional mode. There are 40 chains, shifted at 100 MHz:

========== =============================================== ==============
Chains     Flops                                           Length
========== =============================================== ==============
0 to 31    two neighbouring tiles each (a tile has four)   986 to 988
32 to 39   the top's own flops                             1,145 or 1,146
========== =============================================== ==============

The chain cells have only an inverting output, so a bit comes out of a chain
inverted once for each flop that it passes. ``scripts/scan_shift.tcl``
simulates every chain on the final netlists and prints the expected pattern.
No ATPG patterns are delivered.

The chains come with the views, written by ``make views`` from the
signed-off databases, in two forms for each level:

========================== ==================================================
File                       Content
========================== ==================================================
``road_tile_scan.def``     the tile's 4 chains as DEF ``SCANCHAINS``, each an
                           ``ORDERED`` list of its flops with their ``SI``
                           and ``QN`` pins, from ``START PIN scan_in[c]`` to
                           ``STOP PIN scan_out[c]``
``abelia_sc_scan.def``     the 40 chains of the macro in the same form, where
                           each tile chain is one element (the tile instance,
                           its ``scan_in[c]`` and ``scan_out[c]`` pins and
                           its length as ``BITS``)
``road_tile_scan.txt``,    the same chains as tables, giving for each element
``abelia_sc_scan.txt``     its position in bits from ``scan_in``, its pins,
                           and whether the bit that it holds is the
                           complement of the bit shifted in
========================== ==================================================

For example, top chain 0 runs through chain 0 of ``u_tile_00`` (positions 1
to 493) and then chain 0 of ``u_tile_01`` (positions 494 to 986). Position 494
holds the shifted bit inverted, because 493 flops lie before it, and the chain
as a whole does not invert. The tile's file lists the 493 flops inside each of
those elements.

The chip's ATPG takes each chain's ports, ``scan_en`` (high to shift) and the
shift clock (``clk``, rising edge) for its test setup, traces the chains
through the netlists itself, and must arrive at exactly these lengths and
inversions, with the tile's file expanding each tile element of the top's. A
tool that reads DEF scan chains, such as the chip's layout tool, can read the
DEF files as they stand. Each chain is a ``PARTITION`` of its own, so that no
tool moves a flop from one chain to another. The macro is routed, and its
chains cannot be reordered at the chip. Once the files are
written, ``make views`` traces the chains again in the handed-off netlists,
compares them with both files and with the scan shift simulation, and stops
before the manifest on any difference in chains, order, pins, lengths or
inversions.

Power
=====

The supply is an M8/M9 mesh over the whole macro: 2 um straps in VDD/VSS
pairs every 6 um on both layers, landing on the tiles' M5 straps and on the
SRAM stacks' own grids. The chip connects VDD and VSS to the M9 straps.
Sign-off judged the static drop with a flip-chip bump at every site of a 30 um
checkerboard, VDD and VSS alternating, each a 20 um pad on the straps under
it. A coarser bump pitch raises the drop (40 um gave 2.2 to 2.8% at the top
alone).

============ ============ ============ ============ ==========================
Rail         Top          Tile         Sum          Limit
============ ============ ============ ============ ==========================
VDD          1.40%        0.39%        1.79%        2.5% of 0.7 V
VSS          1.57%        0.37%        1.93%        2.5% of 0.7 V
============ ============ ============ ============ ==========================

The limit is shared as 1.7% for the top, from the bumps to the tile pins, and
0.8% inside a tile. Sign-off counted each SRAM at its Liberty power plus
3 mW, about 9.2 mW in all, against the requirement's 3 mW, so the SRAM share
of the drop is pessimistic. The macro draws 134.2 mW at TT, at 800 ps, under the
testbench's sustained workload run (``test=workload``), of which the sixteen
tiles and eight SRAMs draw 124.4 mW.

Views and what they rest on
===========================

``make views`` writes every view from the signed-off databases into
``build/handoff``. Its manifest lists each file, what it is, and the commit
and run that it comes from, and checks that the layouts and the tile's views
equal the files that sign-off read.

======================================= =======================================================
View                                    Content
======================================= =======================================================
``abelia_sc.gds``                       layout with fill, decap and tap cells, with the tiles
``abelia_sc.lef``                       abstract for placement and routing
``abelia_sc.v``                         netlist without fill, decap and tap cells
``abelia_sc_{slow,typical,fast}.lib``   timing models at SS, TT and FF
``abelia_sc.spef``                      sign-off's extraction (one rule set for every corner)
``abelia_sc_{func,shift}.sdc``          constraints by mode, functional at 800 ps as signed off
``abelia_sc_func_888p8.sdc``            functional constraints at the chip's 888.8 ps
``road_tile.gds``, ``road_tile.lef``    the tile's layout and abstract
``road_tile_{slow,typical,fast}.lib``   the tile's timing models at SS, TT and FF
``road_tile.v``, ``road_tile.spef``     the tile's netlist and parasitics, for flat timing
``flat_instances_{SS,FF}.csv``          per tile instance: loop slack and insertion range
``{abelia_sc,road_tile}_scan.def``      scan chains as DEF ``SCANCHAINS`` (see Scan)
``{abelia_sc,road_tile}_scan.txt``      scan chains as tables, with each bit's polarity
``MANIFEST.txt``                        each file with its size, hash and source
======================================= =======================================================

The timing models are written one corner a session, from the constraints
without the driving cell, since the model would otherwise count the port's
driver into every arc. They are written in the constraints' mode ``model``,
the functional clock with ``scan_en`` free and no exception on the scan
ports, so that every budget of Port budgets has its arcs. ``make views``
checks each of the six models of both levels for a setup and a hold arc on
every input that the level's netlist reads and a clock-to-output arc on every
output, and the manifest requires that check to pass.

Timing at the top rests on the tile's Liberty views and on the SRAM's
typical-only view (with twice the derate), so the top's slacks are estimates.
Flat timing removes the first of these and gives the per-instance figures
(accumulate loop +28.7 ps at SS in every tile). The SRAM's power is an
estimate for the same reason.

Not checked
===========

* The hand-off SDCs were read by the open timer only.
* The paths from ``scan_en`` in shift mode are timed under the hand-off SDC
  alone, because sign-off holds ``scan_en`` constant in both modes. They are
  held to zero slack, with no sign-off figure to compare.
* DRC at the top is sampled by sign-off: each run judges 171 of 855 windows.
* No ATPG, dynamic IR drop or electromigration check was run. The scan chain
  files were read back by our own check and by OpenROAD's DEF reader (each
  with its level's final DEF, 4 chains of 1,973 flops and 40 chains of 9,228
  elements), not by an ATPG.

Release 1.4 (strip mask ECO build)
==================================

Release 1.4 adds a strip mask to the macro, so that the trigger can leave a
noisy strip out without a new tape-out. It is built as an ECO on release 1.3's
routed top. The tile is not changed, and the top's ports and pins, with their
layers and shapes, stay as they are in release 1.3.

The chip uses the mask through the cluster stream alone. Its software writes
register 0x0A with an in-band configuration word on ``cl_data``, and bit ``s``
of the data masks strip ``s`` (*Abelia-SC interface*, section Configuration
registers). The write waits at the input like every configuration write. The
mask resets to 0, which masks nothing, and with the mask at 0 the macro gives
release 1.3's function bit for bit. A chip that never writes 0x0A therefore
needs no other change. Release 1.3's build ignores writes to 0x0A, so the
same software runs on it with no strip masked.

The eight mask flops and their clock gate are new cells of the top. The ECO
stitches each new flop into one of the top's own chains, 32 to 39, so those
chains differ from release 1.3's, and the chip's ATPG must take the chains
from the scan files of the release 1.4 hand-off.

The hand-off of the ECO build will stand in its own folder,
``build/handoff_strip_mask``, beside release 1.3's ``build/handoff``. It is
written by ``make views-strip-mask``, and its timing views are checked by
``make handoff-timing-strip-mask``. The chip must place, time and balance
release 1.4 with the views of that folder and not with release 1.3's.

The ECO build's hand-off holds the same kinds of views as release 1.3's: the
top's GDS merged with the tile's, its LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC by mode at 800 ps and at the chip's 888.8 ps, the tile's views
(unchanged), the per-instance report of flat timing and the scan chain files.
Its timing at the top's pins is release 1.3's within a picosecond: the
functional setup at SS is +16.4 ps (release 1.3: +17.1 ps), because the port
budget counts from the register nearest the mean clock arrival, which moved
by 0.8 ps with the eight new flops; hold at FF is +5.1 ps, and at the chip's
888.8 ps the setup at SS is +105.2 ps (release 1.3: +105.9 ps). Chains 32
to 39 are one flop longer each, and the top's clock insertion and skew are
release 1.3's (378.9 ps at SS, skew 75.2 ps). These figures come from the
clean run at commit 86ecfbf and its hand-off (run record *Release 1.4:
strip mask ECO*). The other figures of this note are release 1.3's and hold
for the ECO build too, the tile's all of them.

Release 1.5
===========

Release 1.5 is release 1.4's macro, with the same layout, pins and views
but the timing models. The chip needs two changes:

* The clustering partition puts at most one end-of-event word into a beat
  (*Abelia-SC interface*, Input stream). The words of the next event may
  follow it in the same beat. A beat with more is still handled in order,
  but the events after its first end-of-event word can leave past the
  180-cycle allotment.
* The timing models now carry the setup arcs of ``scan_in`` and
  ``scan_en`` (see Port budgets). In functional mode the chip leaves the
  scan ports' setup out, as ``abelia_sc_func.sdc`` does, and in shift mode
  it times them against the 3 ns budget.

Both hand-off folders, ``build/handoff`` and ``build/handoff_strip_mask``,
were written again by ``make views`` and ``make views-strip-mask`` from the
build of release 1.5's clean run at commit f2f33c4 (run record *Release
1.5*), whose layouts are release 1.4's. In the ECO build's hand-off, the LEF
and netlist are the files that release 1.4's hand-off script writes from the
same database, and every timing group of release 1.4's models stands
unchanged in release 1.5's, which add the setup arcs of ``scan_en`` and the
40 scan inputs.

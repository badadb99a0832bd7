=============================
Abelia-SC integration notes
=============================

Abelia-SC is delivered as one hard macro, ``abelia_sc``, with the sixteen road
tiles and the eight strip SRAMs inside it. This note lists what the chip needs
to place, connect, time and test it. Port behaviour is in *Abelia-SC interface*
and the function in *Abelia-SC specification*.

Hand-off views
==============

``make views`` rebuilds every view from a clean checkout into ``build/handoff``.

============================= ==================================================
View                          Use
============================= ==================================================
``abelia_sc.gds``             layout, tiles and SRAM abstracts merged
``abelia_sc.lef``             abstract for chip placement and routing
``abelia_sc.v``               final netlist, with ``road_tile`` as a cell
``abelia_sc_{slow,fast}.lib`` timing views, written one corner per session
``abelia_sc.sdc``             functional and shift constraints
``abelia_sc.spef``            parasitics of the top from the flow's extraction
``road_tile.gds``, ``.lef``   the tile's layout and abstract
``road_tile.v``, ``.spef``    the tile's netlist and parasitics, for flat timing
============================= ==================================================

Clock
=====

``clk`` is the only clock, 888.8 ps in functional mode and 10 ns in scan shift.
Its pin sits on the south edge under the middle of the tile rows. Insertion from
the pin to any flop, tiles included, is budgeted at 595 ps and skew at 100 ps.
The sorter and the clustering partition are balanced to that insertion delay, so
the ports are timed from the mean clock arrival at the port registers: 400 ps
of outside delay on ``cl_*`` and 355 ps on ``sc_*``.

The inputs' minimum outside delay is 0 ps from that mean. The block's own
registers give two means: over the top's flops alone (218.1 ps at FF, the
reference of the top's sign-off) and over every flop with the tiles' included
(10.7 ps earlier). Hold at the inputs is met against both: at least +7.8 ps
at FF against the first and +5.3 ps against the second (the run records
*Top ECO: hold at the inputs against the block's mean clock arrival* and
*Flat timing across the hierarchy*).

Reset
=====

``rst_n`` is synchronous and active low. It passes three register stages before
it reaches any flop, so a reset takes effect three edges after the pin is
sampled low. ``cl_ready`` and ``sc_valid`` fall one edge after the pin is
sampled low and rise three edges after it is sampled high. No asynchronous reset
is used, so the reset needs a running clock.

Power
=====

The macro takes VDD and VSS on M9 straps, 2 um wide in pairs every 6 um,
running the full height. The static drop was judged with a flip-chip bump at
every site of a 30 um checkerboard, VDD and VSS alternating, each bump a 20 um
pad on the straps under it (``make top-bumps`` writes the points). A coarser
bump pitch raises the drop: 40 um gave 2.2 to 2.8% at the top alone. M8 and M9 carry only power. The static drop inside the
macro is budgeted at 1.7% of 0.7 V from the chip's bumps to the tile pins and
0.8% inside a tile, with 3 mW for each SRAM. Signals use M1 to M7.

Scan
====

Every flop is a scan flop. ``scan_en`` high selects shift, and it is also the
test enable of every clock gate. There are 40 chains: chains 0 to 31 each run
through two neighbouring tiles, and chains 32 to 39 hold the top's own flops.
The chain cells have only an inverting output, so data comes out of a chain
inverted once for each flop (the scan shift script shows the expected
pattern).

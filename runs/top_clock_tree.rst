Top clock tree
==============

The trunk and the tiles' tree are built by ``flow/abelia_sc/clock_tree.tcl``
before the tree builder runs. Two BUFx24 carry the clock from the pin under
the channel between tiles 3 and 4 to the middle of the central channel, and
an H-tree of two and four BUFx16f feeds eight BUFx12f leaves, each between a
south and a north tile whose clock pins face each other across the channel.
A BUFx16f tap beside the trunk's end takes every other sink, and the builder
makes the register tree below it. The SRAM clock pins stay off the tree until
``post_cts.tcl`` gives each SRAM a buffer of its own on the register tree.

The builder read the tiles' hand-built branch as fixed and lined the register
tree up with the latest register inside a tile, as the tile's Liberty gives it
(``max_clock_tree_path``), so no delay had to be added by hand::

   [INFO CTS-0901]  Latency 186.9 - 390.1 ps, skew 203.1 ps, largest slew at a register 60.1 ps, wire 24830 um

The 187 ps is the arrival at the tile pins, without the tile's own insertion.

Four runs decided the present form.

* The tree was first built on ``3_place.odb``, which the stock flow copies
  from detailed placement, not from the timing repair after it. The reset tree
  to the tiles missed setup by 170 ps there. The placement target now copies
  the repaired database over ``3_place.odb``.
* With ``-max_skew 30`` the repair after the tree moved clock buffers, and
  the spread of the top's registers grew from 20 to 93 ps at SS. With
  ``-max_skew 0`` the repair leaves the tree as built.
* The SRAM clock pins were first joined to the leaf net of the nearest
  register. One SRAM's write clock then came through the strip writer's clock
  gate, which would have changed the function, and all sixteen pins (25 fF
  each) landed on one BUFx4 leaf, with 392 ps of slew and the SRAMs clocked
  up to 160 ps after their registers. Hold repair then took 4,113 buffers.
  Each SRAM now has its own BUFx12f, hung as a sibling of the nearest leaf
  that no gate feeds, and hold repair took 2,622.
* Signoff's power check stopped at the netlist, because a buffer and its net
  had the same name (``clock_branch_10``), which Verilog does not allow. The
  buffers now carry ``_buffer`` in their names.

================================ =============== =============== ===============
Figure (placed, estimated wires) nearest leaf    own SRAM buffer routed, final
================================ =============== =============== ===============
setup at SS                      +19.2 ps        +36.0 ps        +19.5 ps
hold at FF                       +6.0 ps         +6.0 ps         +6.8 ps
top registers at SS              356 to 518 ps   356 to 399 ps   325 to 371 ps
SRAM clock pins at SS            424 to 536 ps   361 to 417 ps   359 to 372 ps
spread, all registers, SS        171 ps          52 ps           50 ps
hold buffers after the tree      4,113           2,622           2,253
================================ =============== =============== ===============

The routed column is from the final layout with extracted wires, timed one
corner a session by ``flow/abelia_sc/clock_report.tcl``. The tile registers
are estimated from the arrival at each tile pin and the view's earliest and
latest internal path at that pin's slew.

=========================== ================== ==================
Figure (final)              SS                 FF
=========================== ================== ==================
tile clock pins             168 to 169 ps      107 to 108 ps
tile registers (estimated)  320 to 354 ps      198 to 218 ps
top registers               325 to 371 ps      204 to 232 ps
every register              320 to 371 ps      198 to 232 ps
spread over all registers   50 ps              34 ps
neighbouring tiles          within 0.5 ps      within 0.4 ps
top port registers          within 23 ps of    within 14 ps of
                            the top's mean     the top's mean
=========================== ================== ==================

Not checked here: flat timing across the tile boundary. The tile figures rest
on the tile's views, so they are estimates.

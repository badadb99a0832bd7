Top ECO: hold at the inputs against the block's mean clock arrival
===================================================================

Why
---

The top's layout from flow 5058af2 passed its full sign-off (``top_signoff.rst``),
but flat timing of the whole block failed hold at FF by 4.4 ps at the
cluster inputs (``flat_timing.rst``)::

   -4.4 ps  u_cluster_input.spare_beat[36]$_SDFF_PP0_/D from cl_data[36]

The same path had +6.1 ps in sign-off. Both count the inputs' minimum delay
of 0 ps from the mean clock arrival at the registers, but the top's sign-off
sees only the top's 9,164 flops (mean 218.1 ps at FF), and flat timing sees
the tiles' 31,568 flops as well, whose clock arrives at 198 to 218 ps. The
mean over the whole block lies 10.7 ps earlier, and so does the inputs'
reference. The requirements ask for hold at FF for the block, so the inputs
must meet hold against either mean.

What changed
------------

``flow/abelia_sc/eco.tcl`` runs on the routed top as the stage ``make
top-eco``. It reads the top's constraints, then sets the inputs' minimum
delay to -15 ps from the same mean-arrival reference (the 10.7 ps and a
margin of 4.3 ps; ``TOP_ECO_INPUT_HOLD_MARGIN`` in
``flow/abelia_sc/abelia_sc.mk``), and repairs hold with a margin just under 0,
so that no other end gets buffers. New cells are legalized with every old
cell locked, the nets whose pins changed lose their wires, and the router
wires them again incrementally. The flow then reports and streams the result
as its own variant, which is the layout that ``signoff/abelia_sc.toml`` names
and that ``make views`` hands off.

::

   [INFO FLW-0952] ECO: inputs' hold timed 15 ps early, from -reference_pin ...
   worst slack max 19.50
   worst slack min -9.06
   [INFO RSZ-0046] Found 240 endpoints with hold violations.
   [INFO RSZ-0132] Resized 14 instances.
   [INFO RSZ-0032] Inserted 150 hold buffers.
   [INFO FLW-0951] ECO: 520 nets to route again
   [INFO DRT-0199]   Number of violations = 18.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (third pass)

The stage took 2 minutes, reports and GDS included.

Result
------

The full sign-off of the ECO's layout (signoff 1.6d, every check, with
``--record``) passed in 39 minutes::

   PASS  slack        36 of 36 items passed, 371 s
   PASS  routing      6 of 6 items passed, 862 s
   PASS  lvs          7 of 7 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 2322 s
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 134883 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PASS abelia_sc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= ============ ============
Figure                        Before ECO   After ECO
============================= ============ ============
sign-off setup, func, SS      +25.6 ps     +17.0 ps
sign-off hold, func, FF       +6.1 ps      +7.8 ps
flat hold, FF                 -4.4 ps      +5.3 ps
flat setup, SS                +20.5 ps     +20.5 ps
cell area                     5,638 um2    5,650 um2
wire length                   310,590 um   311,838 um
IR drop VDD / VSS             1.30 / 1.46% 1.30 / 1.46%
============================= ============ ============

The worst setup path of the top's sign-off is now an input path: from
``sc_ready`` to ``u_event_control.credits[5]`` (+17.0 ps), then ``cl_data[230]``
to ``u_cluster_input.cl_ready`` (+25.0 ps). Both inputs had hold buffers
added and both fan out to logic before their register, so the buffers that
give them hold take from their setup. In flat timing, where the reference is
the earlier mean, the same paths gain that back, and the worst setup stays
the tile's own (+20.5 ps). The scan shift simulation of all 40 chains and the
SLVT share (6.2%) pass on the ECO's netlist.

DRC judges 171 of the die's 855 windows, drawn by a seed. A second draw on
the same layout (``signoff run ... --only drc --seed 1``, 30 minutes) also
passed, with markers only in the stock rules (127,682). Located by the
position of their cell shapes, the two draws covered about 235 distinct
windows, 97 of them in both.

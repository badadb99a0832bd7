Release 1.5: one end-of-event word a beat, and timing models with every arc
===========================================================================

Release 1.5 is release 1.4's build with two corrections. The input is held
to one end-of-event word a beat, and the top's timing models are written
from constraints that keep the setup of the scan ports. Neither changes the
RTL or the layout: the clean run below rebuilt every database byte for byte
as release 1.4's.

Two end-of-event words in one beat
----------------------------------

With ``sc_ready`` high, a sixteen-seed event A of 64 clusters ends in the
beat taken in cycle ``t - 1``, and the beat ``[cluster strip 0, end,
cluster strip 1, end]`` is taken in ``t``. ``cl_ready`` was high, since only A's half held an
ended event. The beat closed two events, so three ended events wanted two
halves, and the second of them waited for A's slot and then for the first
one's whole slot. The second part repeats what random traffic showed: a
four-seed event, then one beat closing events of three, one and no seeds.
Both parts ran on the ECO copy's RTL, in the forbidden form (the case
``two_ends_one_beat``) and in the allowed form, one end word a beat (the last
two parts of the run ``mask``), with a copy of the bench that prints each
event's end and last word (cycles of each run; the tags are each case's):

================ ================================= =================================
Event (seeds)    Forbidden form: end, last word,   Allowed form: end, last word,
                 latency                           latency
================ ================================= =================================
A (16)           27, 147, 120                      13727, 13847, 120
second (1)       28, 180, 152                      13728, 13880, 152
third (1)        28, 228, **200**                  13778, 13928, 150
four seeds       412, 520, 108                     14112, 14220, 108
three seeds      413, 567, 154                     14113, 14267, 154
one seed         413, 613, **200**                 14163, 14313, 150
no seed          413, 614, **201**                 14211, 14314, 103
================ ================================= =================================

In the random traffic the one-seed and empty events left 187 and 188 cycles
after their ends, because that beat came 13 cycles after the four-seed
event's end (a scratch case with that gap gave the same 187 and 188). In
both forms each event leaves at the same distance from the part's start:
the rule does not speed anything up, it keeps ``cl_ready`` low until a half
is free, so the end word is accepted later and its latency stays within the
specification's table.

A rule of the admission logic was tried first, on a scratch copy of the
RTL. ``cl_ready`` is a register, so the only rule that stops a beat closing a
second event while one is ended holds ``cl_ready`` low whenever an ended event
holds a half (``both_halves_ended`` taken as ``ended_before != 0 | accept &
pin_any_end``). It mends the latency (153 and 154 cycles on a first version
of the one-beat case, with the same events, and 120 in ``workload``), but
the next event's beats then wait for the slot:

========================= ======================= ========================
Run                       Frozen RTL              Strict admission
========================= ======================= ========================
``workload`` interval     48 cycles, BENCH PASS   77 cycles, BENCH FAIL
                                                  (all 38 intervals 75 to
                                                  95 cycles)
``workload`` run length   2,333 cycles            3,705 cycles
``back_to_back``          120 cycles, 755 long    120 cycles, 952 long
========================= ======================= ========================

The 48-cycle rate is lost, so the interface forbids the beat instead (*Abelia-SC
interface*, Input stream). A slot shorter than 48 cycles for small events
would be a change of the architecture's fixed slot, and was not tried.

The frozen bench and its ten runs stay as they are, and the ECO build's
bench already has twelve runs, sign-off's most. So the case joins the ECO
copy as a patch (``eco/strip_mask/two_ends.patch``, applied after the strip
mask's): the ``mask`` run ends with the two parts in the allowed form, and the
case ``two_ends_one_beat``, which no run names, holds the forbidden form.
CI runs it with ``tools/bench_case.sh`` and requires ``BENCH FAIL ...
latency 200 cycles for tag 03``. In sign-off the ``mask`` run passes with a
worst latency of 154 cycles, and the worst over every run is still the
``short`` run's 167, whose beats with several end words are now outside the
interface; the other runs give 156 at most (``mask_reset``).

Timing models without the scan ports' setup
-------------------------------------------

``make views`` wrote the top's models from the constraints with no mode
set, which is the flow's mode. There the setup from ``scan_en``, from
``scan_in`` and to ``scan_out`` is false-pathed, and a false-pathed setup
leaves no setup arc in the model. ``scripts/model_arcs.py`` was written to
check each model's arcs. On models written by release 1.4's hand-off script
and constraints (commit c42b1cf) from this run's ECO database and
sign-off's parasitics::

   FAIL /tmp/old_models/abelia_sc_slow.lib: 41 pins without their arcs (abelia_sc: 204 inputs, 106 outputs, clock clk, 96 inputs unread)
     abelia_sc/scan_en (input): no setup arc
     abelia_sc/scan_in[0] (input): no setup arc
     abelia_sc/scan_in[1] (input): no setup arc
     and 38 more
   (the same for the typical and fast models)
   PASS build/road_tile/views/road_tile_slow.lib: road_tile: 398 inputs, 396 outputs, clock clk, 0 inputs unread
   MODEL ARCS FAIL (3 of 6 models)

The 96 unread inputs are the reserved bits 40 to 63 of each cluster word,
which no cell reads. The outputs had their clock-to-output arcs all along.
The constraints now have a mode ``model``: the functional clock and budgets,
``scan_en`` free and no exception on the scan ports. The modes that the flow
and sign-off read are unchanged: ``write_sdc`` after reading the constraints
before and after the change gives the same 2,005 lines in modes flow and
func and 1,923 in shift. Written in mode model, the ECO build's slow model
asks ``scan_en`` to be set up 979 to 1,090 ps before the clock pin's edge,
and the scan inputs -161 to +75 ps, against the 10 ns shift clock and its
3 ns budget. At each corner every timing group of the models that release
1.4's script writes from the same database (583) stands unchanged in the new
model, which adds the 41 setup arcs, and the LEF and netlist are the same
files.

Clean run
---------

One run of ``make signoff SIGNOFF_ARGS=--release`` at commit f2f33c4, in a
fresh clone, from 01:04 to 03:20 UTC. The build folder held the same
commit's tile and top from a first pass of the layout targets, and the run
rebuilt the top, the top's ECO and the strip mask ECO from synthesis on.
CI ran beside it from 01:15 to 01:38, so the top's sign-off took longer than
usual::

   SIGNOFF PASS road_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_sc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS abelia_sc_strip_mask: 31 passed; not applicable: antenna, rebuilt, faults
   FLOORPLAN CHECK PASS          (tile and top)
   PASS scan_shift_abelia_sc: SCAN SHIFT PASS (abelia_sc, 40 chains, 40740 flops)   (ECO build)
   PASS reset_xcheck: XCHECK PASS                                                   (patched RTL)
   PASS flat_timing_slow: FLAT TIMING PASS                                          (ECO build)

Every database is the one that a build of release 1.4's last commit
(c42b1cf) made on this machine the same day: the tile's, the top's and the
ECO's netlists and DEFs by SHA-256, and their GDS files by
``scripts/gds_digest.py``. Every figure of sign-off equals release 1.4's:

================================= =========================
Figure (ECO build)                Clean run at f2f33c4
================================= =========================
Setup at SS / hold at FF          +16.4 / +5.1 ps
Shift setup at SS                 +1.708 ns
Cells added / moved               448 / 0
Power at TT, energy per cycle     134.275 mW, 107.42 pJ
IR drop, VSS                      1.57%
Mutants caught, all / control     96.7% / 85%
Bench, worst latency and interval 167 / 48 cycles
================================= =========================

Hand-off
--------

On the clean run's build, ``make views`` and ``make views-strip-mask``
(03:23 to 03:36 UTC) wrote both hand-offs, and ``make handoff-timing`` and
``make handoff-timing-strip-mask`` (03:36 to 03:52) timed them::

   MODEL ARCS PASS (6 models)      (each hand-off; top: 204 inputs, 106 outputs, clock clk, 96 inputs unread)
   MANIFEST PASS                   (each hand-off)
   PASS func, shift and func_888p8 at SS, TT and FF   (9 of 9, each hand-off)
   setup +105.160 ps  sc_ready to u_output_buffer.sc_data[51]$_SDFFE_PP0P_/D   (ECO build, 888.8 ps at SS)

Setup at the chip's 888.8 ps is +105.9 ps at SS for release 1.3's top and
+105.2 ps for the ECO build, as in release 1.4.

``make doc-picture`` on the same build drew the three pictures of
``doc/pictures`` again. They equal the committed ones pixel for pixel
(``compare -metric AE`` gives 0 differing pixels for each) and differ only
in their PNG date records, so the committed files stay.

Output buffer example
---------------------

The Output buffer section's example, and the cycle of the reservation that
it rests on, were checked on the frozen RTL at 41a6c26 with a trace copy of
the bench (not committed: the trace lines print ``slot_start``, the slot
cycle and the credits of event control, and the cycle of each event's last
word). The case was two one-beat sixteen-seed events, an event without a
seed and a sixteen-seed event, with ``sc_ready`` high::

   cycle 129  slot cycle 15 of the empty event   credits  9   (its last pick cycle, L)
   cycle 131  slot_start                         credits 26   (reservation, L + 2)
   cycle 132  slot cycle 0 of the fourth event   credits 11   (first pick cycle, L + 3)
   last words: second event cycle 184, fourth event cycle 250 (66 cycles)
   BENCH PASS

The reservation is made in the cycle before the first pick cycle, and the
fourth event's slot starts in the third cycle after the empty event's last
pick cycle, as the section now states. The issue's stall count (pairs of
seeded events after random ``sc_ready`` stalls) was not run again.

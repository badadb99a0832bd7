Top sign-off
============

The top was signed off twice on its routed layout, each time from a copy of
``signoff/abelia_sc.toml`` with the bump sources of ``make top-bumps`` added
under ``[power]``. The first run (layout with the platform's M6 tracks) was
stopped in its DRC windows once the layout had changed. Its failing items were
these::

   FAIL  structure    5 of 6 items passed, 69 s
           fail unread_input: 96 unread inputs not listed under [[allow]] what = "unread_input": cl_data[104], ...
   FAIL  crossings    1 of 2 items passed, 469 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_tile_14.scan_in[3] (clk).
   FAIL  routing      5 of 6 items passed, 2046 s
           fail rules/Short/M5: 1 in .../routing/violations.txt: _14678_ and inst:u_tile_02 at 189.468 87.930 um

The unread inputs are the flag bits [63:40] of each cluster word, which the
specification leaves unused. The crossings came from the constraints, which
left the setup of the chain inputs untimed outside shift mode, so an input
into a tile's chain had no bound; the chain inputs are now timed in every
mode. The short is described in the routing record and was cured by moving
the M6 tracks.

The second run, on the present layout, passed every check it had finished
when this record was written::

   PASS  structure    7 of 7 items passed, 59 s
   PASS  crossings    3 of 3 items passed, 225 s
   PASS  slack        36 of 36 items passed, 408 s
   PASS  clocks       10 of 10 items passed, 843 s
   PASS  routing      6 of 6 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  gatesim      20 of 20 items passed, 1527 s

========================== ================ ======================================
Figure                     Value            Limit or note
========================== ================ ======================================
setup, func, SS            +25.6 ps         0 or more
hold, func, FF             +6.1 ps          0 or more
hold, func, TT             +15.4 ps         0 or more
setup, shift, SS           +6.0 ns          0 or more
power                      124 mW           tiles at their own run's power
IR drop, VDD               1.30% (9.1 mV)   1.7%
IR drop, VSS               1.46% (10.2 mV)  1.7%
router faults              0                0
========================== ================ ======================================

Open at the time of writing: drc, mutants, levels, goals, faults and record.
The run was stopped with 66 of its 171 DRC windows finished. Their reports,
read without the window filter that sign-off applies, seemed to hold markers
of rules outside the stock set (GCUT.AUX.1, M4.W.5 and a few M2, M3 and M5
markers); the full run below shows why they do not count. Timing rests on the
tile's views and on the SRAM's typical-only view, so it is an estimate.

Sign-off without DRC
--------------------

The committed configuration, with the bump sources under ``[power]``, was
then run on the same layout with every group but DRC and with ``--record``,
which wrote the top's row of ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 285 s
   PASS  corners      11 of 11 items passed, 288 s
   PASS  grid         7 of 7 items passed, 305 s
   PASS  crossings    3 of 3 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  macros       11 of 11 items passed, 481 s
   PASS  bench        13 of 13 items passed, 484 s
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  rtl          6 of 6 items passed, 515 s
   PASS  gatesim      20 of 20 items passed, 520 s
   PASS  power        3 of 3 items passed, 612 s
   PASS  routing      6 of 6 items passed, 694 s
   PASS  exceptions   3 of 3 items passed, 743 s
   PASS  clocks       10 of 10 items passed, 743 s
   PASS  constrained  19 of 19 items passed, 743 s
   PASS  sdc          20 of 20 items passed, 744 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 1023 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL abelia_sc (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Full sign-off
-------------

The committed configuration was then run on the same layout with every check,
DRC included, and with ``--record`` (signoff 1.6d, 15 cores; the run took
31 minutes, and DRC ended last)::

   PASS  routing      6 of 6 items passed, 690 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  ir           2 of 2 items passed, 913 s
   PASS  drc          3 of 3 items passed, 1850 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 134749 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS abelia_sc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed as in the run without DRC, with the same figures,
so ``signoff.csv`` did not change. The markers that DRC did not judge are
all in the stock rules: V4.M5.AUX.2 33,438, V2.M3.AUX.2 27,099, V5.M6.AUX.2
22,992, V7.M8.AUX.2 12,872, V6.M7.AUX.2 11,612, M1.S.2 11,272, LIG.S.4-5
10,665, M4.S.5 2,183, LIG.LISD.S.7 1,556, V0.S.1 612, M5.S.5 298, M4.S.3 112,
M4.S.4 38.

The markers of other rules that the second trial seemed to show were a
misreading of its partial output. The deck runs on each window grown by
0.6 um, and sign-off counts only the markers that touch the window itself.
Counted that way, the 66 windows that the trial had finished held no marker
outside the stock rules: every GCUT.AUX.1, M4.W.5, M2, M3 and M5 marker lay in
the margin. One was looked at in the layout: the GCUT.AUX.1 marker of window
13 sits on the gate cut at the east edge of a DECAPx1 fill cell, whose gate
lies 15 nm beyond the grown window and so was not cut out with it. The fill
list and the router's via choice were therefore left as they were.

Flat timing of this layout then found the inputs' hold 4.4 ps short at FF
against the mean clock arrival over every flop of the block. The ECO stage
that followed, and the full sign-off of its layout, are in ``top_eco.rst``.

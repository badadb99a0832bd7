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
The DRC windows finished by then (54 of 171) held markers of rules outside
the stock set: GCUT.AUX.1 (67, in DECAPx1 and DECAPx10 fill cells flipped MX),
M4.W.5 (66, lone VIA34 pads 40 nm wide on M4 where the deck asks 44 nm, at
register pins), M2.A.1 (6), M3.A.1 (4), M2.S.2 (2), M2.S.6 (2) and M3.W.1 (1).
Both groups need a change to the fill list or the router's via choice, which
was not made. Timing rests on the tile's views and on the SRAM's typical-only
view, so it is an estimate.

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

The DRC of the top stays open, with the markers listed above, in
``signoff/pending``.

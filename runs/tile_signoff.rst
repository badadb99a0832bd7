Tile sign-off
=============

The full sign-off of the routed tile passed with the RTL of commit 8f2e1e0 and
the flow of commit 8a321c3. The layout was built from the RTL of commit
342cb6f, which differs from 8f2e1e0 only in the simulation-only start of the
assertion checks, and a rebuild gave an identical DEF and views. The run wrote the main figures to
``runs/signoff.csv``. Its verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 84 s
   PASS  slack        30 of 30 items passed, 86 s
   PASS  corners      11 of 11 items passed, 86 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  equiv        5 of 5 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 407 s
   PASS  clocks       10 of 10 items passed, 408 s
   PASS  constrained  19 of 19 items passed, 408 s
   PASS  sdc          20 of 20 items passed, 409 s
   PASS  rtl          6 of 6 items passed, 596 s
   PASS  bench        13 of 13 items passed, 655 s
   PASS  power        3 of 3 items passed, 749 s
   PASS  gatesim      20 of 20 items passed, 772 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  drc          3 of 3 items passed, 919 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS road_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Main figures from its report:

============================== ===================== ==========================
Figure                         Value                 Limit or note
============================== ===================== ==========================
setup slack, func, SS          +20.5 ps              0 or more
hold slack, func, FF           +6.5 ps               0 or more
clock latency at SS / FF       179.6 / 105.5 ps      tile share about 200 ps
clock skew                     17.7 ps               tile share about 40 ps
port registers from the mean   10.1 ps               30 ps (ASAP7 clocks check)
clock slew at TT               40.1 ps               60 ps
static IR drop                 0.32% (2.2 mV)        0.8%
power, workload at TT          2.59 mW
cells (synthesized / placed)   10,177 / 11,955
utilization                    63.6%                 58% at the floorplan
mutants caught                 93% all, 90% control  85% and 70%
lines and branches covered     100% and 100%         90%
============================== ===================== ==========================

The four surviving tile mutants change nothing at the top's ports: two are
reset values of chain flags that ride an idle beat to tile 15's unconnected
output, one is a payload-register clock gate of lane 7, whose bits a seed
beat never uses, and one treats idle beats as seed beats in lane 0's payload
path, which no later stage reads on an idle beat.

The routed tile of this sign-off is pictured in
``doc/pictures/road_tile_routed.png``, made by ``make doc-picture`` from the
tile's final DEF.

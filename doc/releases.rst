==================
Abelia-SC releases
==================

Release 1.0
===========

Release 1.0 is the first hand-off of Abelia-SC to chip integration. Its
figures come from one clean ``make signoff`` run from an empty build, recorded
in the run record *Clean sign-off run*, and the release commit's RTL,
constraints, flow scripts and sign-off configuration equal those of that run.
Sign-off's release run (``signoff run --release``) passed at both levels on
that run's build: 28 checks at the tile and 30 at the top (run record *Clean
sign-off run*, section Release run).
The repository keeps no tags, so release 1.0 carries none; its design files
are those of commit 9c689e3.

Design
------

* ``abelia_sc``: the top, with the seed picker, the road table, the strip
  SRAM ping-pong, the satellite streamer, the result collector and the output
  buffer, and eight 64x64 strip SRAMs.
* ``road_tile``: the road tile, eight lanes, hardened once and placed sixteen
  times in two rows of eight.
* RTL frozen at commit 8f2e1e0; ``LANES`` = 8.

Targets and results
-------------------

=================================== ============================= ======================================
Target                              Required                      Release 1.0
=================================== ============================= ======================================
Sign-off                            SIGNOFF PASS at both levels   PASS, tile 27 checks, top 29 checks
Clock at SS (0.63 V, 100 C)         888.8 ps                      setup +20.5 ps tile, +17.0 ps top,
                                                                  +20.5 ps flat
Hold at FF                          met                           +6.5 ps tile, +7.8 ps top, +5.7 ps flat
Scan shift                          100 MHz                       +6.00 ns; 40 chains shift through
Clock insertion, every flop         595 ps at most                371.2 ps SS, 234.0 ps FF
Clock skew, every flop              100 ps at most                47.7 ps SS, 33.1 ps FF
Accumulate loop, every tile         one cycle                     +43.0 ps SS in each of the 16 tiles
Throughput                          one event per 48 cycles       48 cycles
Latency                             180 cycles at most            167 cycles, worst over all bench runs
SLVT share                          32% at most                   8.1% tile, 6.2% top
Static IR drop                      2.5% per rail                 VDD 1.62%, VSS 1.75% (top plus tile)
Outline                             tile 2,950 um2, top 83,000    2,944 um2 and 82,534 um2
=================================== ============================= ======================================

Hand-off views
--------------

``make views`` writes, with a manifest: the top's GDS, LEF, netlist, Liberty
at SS, TT and FF, SPEF and SDC by mode; the tile's GDS, LEF, Liberty at SS,
TT and FF, netlist and SPEF; and the per-instance report of flat timing at SS
and FF. *Abelia-SC integration notes* describes them.

Known limits
------------

* Timing at the top rests on the tile's Liberty views and the SRAM's
  typical-only view, so the top's slacks are estimates; flat timing confirms
  the tile paths.
* Sign-off counts each SRAM at 9.2 mW against the requirement's 3 mW, which
  is pessimistic for IR drop.
* DRC at the top is sampled, 171 of 855 windows a run.
* In shift mode, a timer that reads the kit's stock clock-gate model sees
  shift hold 1.4 to 2.5 ps better than sign-off, since it leaves the
  registers behind the clock gates untimed; ``make handoff-timing`` fails at
  SS and TT on it (2.3 and 2.5 ps against the 2 ps allowed), and it stands
  as the one row of the pending list.
* The tile has 10,177 cells against the requirements' 23,000; the chain
  carries only the 35 bits a lane that the tile reads.

=======================
Abelia-SC design review
=======================

Before design work, the plan was read case by case against the requirements,
with nothing else at hand. Concrete cases were worked through it for ordinary
operation, for limits and mode changes, and for the budgets. A second pass
worked the configuration hold and the input admission through cycle by cycle. Every finding
below was fixed in the plan, and the last column names the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``) and are listed
in the testbench's README.

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
Two picks in a row from one strip: SRAM read,    serious   Head and second entry of each strip are held in  Placed SS timing of the picker; bench
eight-way compare and address setup need 940 to            registers per half; the picker compares          ``test=edges`` (sixteen seeds in one strip)
1,050 ps against 888.8                                     registers only and each pick's read refills the
                                                           second entry one pick ahead
Back-to-back 256-cluster events need 65 input    serious   The bound is stated in the specification (Event  ``test=workload`` and ``test=stall`` print
cycles each, so 48 cannot show at the port                 timing, Slots). Full events are input-bound at   ``FIGURE interval_cycles``; ``test=full84``
                                                           65, inside the 84-cycle arrival spacing           runs full events at 84-cycle spacing
Six lanes after the first count give a worst     serious   ``LANES`` stays 8; a tile off its size changes   ``FIGURE latency_cycles`` in every run with
latency of 193 cycles                                      the planned size                                 ``sc_ready`` high
Event N+1's first words are captured as heads    serious   One head bank per SRAM half                      ``test=back_to_back``, bit-exact against the
during N's pick phase and replace N's heads                                                                 model
At tile 15 the rank-15 seed arrives one cycle    serious   Seed register loads from the input port          ``test=back_to_back`` (sixteen seeds, satellites
before satellite beat 0, and at tile 0 the next            register; the result stage copies the old        in beat 0 near seed 15)
seed arrives while the old result needs the old            seed's fields at the last beat
seed
Pick-to-beat latency of 4 or 2 cycles makes a    serious   One output register for both beat kinds, equal   Assertion in ``satellite_streamer``, run in
seed beat and a satellite beat meet                        latencies                                        every bench run
Gated registers miss the synchronous reset, and  serious   Every gate's enable includes the local reset;    Four-state reset simulation with no
a gated valid bit repeats the last beat                    valid, first, last and claimed flags on the      configuration sent; ``test=full84`` with idle
                                                           free clock                                       beats
A one-cycle reset pulse restarts the top two     serious   Three register stages of reset to every flop;    ``test=reset``
cycles before the tiles                                    ports held until all are out of reset
A beat [cluster, end, configuration, idle]       serious   A beat is handled in word order; words ahead     ``test=config``
deadlocks                                                  of a configuration word are written at once
Clock from the west edge: 660 ps of insertion    serious   Clock pin mid-south, trunk on M6/M7 to the       Flat clock report per tile instance at SS
against the 595 ps cap                                     central channel                                  and FF (first full pass)
A half freed at its last read lets the next      minor     The half returns after its last beat is          ``test=back_to_back`` with full strips
write reset the count that marks beat 31 valid             tagged; the stream keeps its own counts
Drop along the tile's M5 straps between the      minor     Landings every 20 um or less; the tile's         Tile sign-off ``ir`` with those sources (first
top's landings is counted at neither level                 sign-off is fed at the landing points            full pass)
Each SRAM draws seven times a tile's current     minor     Own M5/M6 straps over the SRAM column, landings  Top sign-off ``ir`` with the drop map (first
density, so a uniform mesh drops about 2.7%                10 um apart or less                              full pass)
Hop at FF with 50 ps of neighbour skew needs     minor     Port registers of neighbouring tiles within      Flat hold at FF per hop and chain input; the
10,000 or more hold buffers                                20 ps, and a minimum input budget at the tile's  hold-buffer census (release 1.1: 30 in each
                                                           chain inputs that follows from them              tile, 480 in all sixteen)
SRAM inputs need about 55 ps of hold, 600 to     minor     Counted in the top's size; room beside the       Top placement report of hold cells (first full
1,200 hold cells                                           SRAM pins                                        pass)
The top's named flops are about 8,000 before     minor     Expect about 19,000; the first synthesis count   First synthesis count in the run table
muxes and hold cells                                       corrects the planned size
A waiting configuration word is written when     serious   A configuration word waits until every earlier   ``test=config`` (road write for the last
the pick phase ends, but the rank-15 seed's row            event's last seed beat is in the top's output    seed's bin during a sixteen-seed event)
is selected two cycles later, so it leaves with            register
the new row
Three short events in cycles 0, 1 and 2: the     serious   After an accepted end marker, ``cl_ready`` is    ``test=short`` prints the
third waits in the skid buffer behind two full             low while both halves hold events whose end      latency figure
halves and leaves 218 cycles after its end                 marker has been accepted
marker
================================================ ========= ================================================ ==============================================

Hand-off review
===============

Before hand-off, the signed-off block, its records and its views were read in
the same way, case by case. The findings and their fixes:

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
The README and the run table combine figures of  serious   One ``make signoff`` from an empty build at one   Run record *Clean sign-off run*; README
five commits (tile, top, its ECO, flat timing,             commit, and every figure of the README from it
testbench), so no one build is shown signed off
Flat timing reports 717 drivers without          serious   The flat SPEF joins each net at a tile pin from  ``scripts/flat_timing.tcl`` at SS and FF; run
parasitics and passes; behind them, every net              both levels; unannotated drivers are judged by   record *Flat timing across the hierarchy*,
at a tile pin, the hops included, was timed                kind and against timed paths, and a net at a     section Nets at the tile pins
without wire                                               tile pin without parasitics fails
The README calls 46,000 cells the tile's         minor     The limits at RTL freeze plan the tile at        Sign-off ``size``; README
planned size                                               10,502 cells, with a limit of 21,000
The hand-off SDC sources the sign-off command's  serious   A generated SDC per mode, with the budgets'      ``make handoff-timing``
helper and reads its mode from the environment,            clock arrival written out for each corner        record *Hand-off SDC against sign-off*
so no other timer can read it
The per-instance report of flat timing is only   minor     Flat timing writes a CSV per corner, and         Manifest of ``make views``
in a run record, not in the hand-off                       ``make views`` hands both off
The README's status rests on the separate runs   minor     Status written from the clean run                README, run record *Clean sign-off run*
================================================ ========= ================================================ ==============================================

Release 1.0 review
==================

After release 1.0, the block, its records and its hand-off were read again in
the same way. The findings were fixed in release 1.1:

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
Read with the kit's own libraries, the hand-off  serious   The shift SDC leaves ``scan_en`` free, so both   ``make handoff-timing``, which fails on an
shift SDC leaves 7,262 of 9,188 register clock             inputs of each scan flop are timed at the shift  unclocked register; run record
pins without a clock, because the stock clock              clock and every clock gate passes the clock      *Hand-off SDC against sign-off*, section
gate model disables CLK to GCLK while                                                                       Shift SDC with scan_en free
``scan_en`` is held high
The design review says that the plan was         minor     It says what was done: the plan read case by     This document
reviewed by reviewers                                      case against the requirements
The hop row names the hold-buffer count as its   minor     A minimum input budget of 35 ps at the tile's    Hold-buffer census (``make hold-census``);
cover, yet release 1.0 carries 9,488 hold                  chain inputs, derived from flat timing at FF,    record *Release 1.1*
buffers in the tiles                                       and chains restitched by clock leaf
================================================ ========= ================================================ ==============================================

Release 1.1 review
==================

Release 1.1 was read again before the 1.25 GHz speed grade. The findings
were fixed in release 1.2:

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
The chain budgets are held at the receiving end  moderate  The tile's chain outputs change no earlier than   Sign-off ``slack`` at each level, and flat
only. The tile's chain outputs have a minimum              32 ps after its mean clock arrival, plus the     timing's per-instance report; each level
output delay of 0 ps, and nothing at the top               8 ps of hold uncertainty. The top sets the       fails once on a case that falls short
aims at 35 ps into the chain inputs that it                tile's chain budget, from 35 ps to half the      (``tests/cases/budgets``, record
drives                                                     period, on the tile pins that it drives          *Release 1.2*)
The Release 1.0 review table gives the tile's    minor     The table gives 35 ps                            This document
chain-input budget as 40 ps, and the constraint
is 35 ps
The hand-off carries no scan chain description,  minor     ``make views`` writes DEF SCANCHAINS and a table ``make views`` manifest; CI step
so a chip's ATPG cannot read the chains                    of every chain for each level from the routed    ``scan_description`` on small stitched
                                                           database, checked against the chains traced      netlists, with a case of two flops swapped
                                                           from the netlist and the scan shift run
================================================ ========= ================================================ ==============================================

Release 1.2 review
==================

Release 1.2 was read again for an area and power recovery of the top's hold
buffers. The findings were fixed in release 1.3:

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
The tile's flow times its chain outputs against  moderate  One constraint for both: the flow times the 32   Tile sign-off slack (output_hold); hold
0 ps and sign-off against 32 ps, so the flow               ps minimum, and its repair after global routing  census; record
does not aim at what sign-off checks                       keeps no hold margin, which had padded the       *Tile chain outputs in the flow*
                                                           outputs that already met it
The top's minimum on the tile pins that it       moderate  The budget counts from the receiving tile's      Top sign-off slack; flat timing's per-instance
drives counts from the top's mean, which the               clock pin plus the tile's mean insertion at each report; the top's budget case in
constraints call a few ps after the tile's                 corner, as the tile's sign-off measures it       tests/cases/budgets; record
                                                                                                            *Clock plan at the top's boundaries*
The top has no clock plan at its SRAMs: their    moderate  Each SRAM's clock buffer hangs two levels of the Top clock report (SRAM clock pins against the
clock pins arrive after their drivers, while the           register tree above the leaf nearest it, so the  registers); make boundary-slack; hold census;
model asks for 50 ps of hold                               SRAMs clock ahead of their drivers               record
                                                                                                            *Clock moves at the top's hold-buffer boundaries*
The top's census rose by 781 between two builds  moderate  Explained: the scan-port exception changes eight Ten builds from scratch, each commit's census
whose constraints differ by one exception, and             port buffers before the tree, and the repairs    repeated exactly; record
no record explains it                                      after the tree and after global routing then     *Top hold buffers between two builds of release 1.2*
                                                           decide the count
The top has 5 flops or clock gates on SLVT,      minor     The scan swap takes the LVT twin of a flop that  slvt_share check; record *Release 1.3*
which the leakage plan keeps off SLVT                      the floorplan's repair took to SLVT, and the
                                                           repair after placement reads the list of cells
                                                           kept out
The chain-budget cases ran on a working build,   minor     Both cases ran on the release build, and the     tests/cases/budgets; specification, section
and the specification's clocking paragraph                 clocking paragraph gives that build's figures    Clocking; record *Release 1.3*
quotes an older build                                      and names its run
================================================ ========= ================================================ ==============================================

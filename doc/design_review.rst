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

Strip mask ECO
==============

Release 1.4 adds the strip mask (register 0x0A) to release 1.3's routed top as
an ECO, with the RTL, model and test changes kept as patches that are applied
to a copy of the frozen sources. The planned patch was read against the RTL of
release 1.3, and each case below was worked through it cycle by cycle. Nothing
was simulated or built for this table, and the cycles quoted are read from the
RTL. A case with severity none works as planned and still needs the test in its
last column. Bench parts belong to the patched testbench's run ``mask`` unless
another run is named.

================================================ ========= ================================================ ==============================================
Failing or worked case                           Severity  Fix or reason for none                           Covered by
================================================ ========= ================================================ ==============================================
Write lag: beat [config 0x0A <- 0x01, cluster of none      Works as patched. In t+1 ``strip_mask_now``      ``mask``, part "write lag", with the same beat
strip 0, end, idle]. The configuration word is             forwards ``config_data[7:0]``, so                at mask 0 for reference
taken alone in cycle t, and the cluster and end            ``strip_write[0]`` is low and the event gives
go as one segment in t+1, while ``config_write``           one empty word. A plain register would write the
still holds the write and ``strip_mask`` is                cluster
still 0
Crossbar cone. Decode, ``select``,               low       The changed registers are the 96 ``count``, 8    ECO stage report, registers changed and cells
``strip_data`` and ``collide`` are left as they            ``ram_write_enable``, ``dropped``,               added; sign-off equiv; ``mask``, part "masked
are, so the 280 ``write_data``, 48                         ``queue_head[8]`` and ``queue_tail[8]`` flops,   collision", on the ECO netlist
``write_address`` and 1,120 ``bank_entry`` flops           and the 8 new ``strip_mask`` flops. The ECO
keep their data logic. But ``event_dropped`` is            splices at ``event_dropped`` or copies both
the combinational ``dropped_next`` and feeds               queue cones
``queue_head[8]`` and ``queue_tail[8]`` of event
control, which the change does not list. With
mask 0x01 and [A strip 0, B strip 0, end, idle],
those two flops on their old cone give
``dropped = 1``
Clock-gate enables. ``u_write_gate`` (8) and     low       None in the RTL. ``u_mask_gate`` takes           Sign-off equiv; ECO stage report, the 41 gates
``u_bank_gate`` (32) change through                        ``write & address == 8'h0A | !rst_n`` and        with a changed or new enable; four-state reset
``strip_write``. No mask term reaches                      ``scan_en`` like the other configuration gates,  simulation; sign-off clock insertion and skew
``head_load`` and ``spare_load``                           so it loads the reset value and opens in shift.  with the new gate
(``u_head_gate``, ``u_spare_gate``), the                   Only equivalence checks the 40 changed enables
picker's gates or the other configuration gates.
The bench cannot see a missed enable change:
with mask 0x01 and [strip 0 E_T 900, end, idle,
idle] an old enable loads ``write_data`` and
bank entry 0, but ``ram_write_enable`` and
``count`` stay 0, so every output word is the
same
Patched copy. ``STRIP_MASK_PATCHES`` is a        moderate  The three patches are named as prerequisites and ``signoff lock``; ``make strip-mask-copy``,
``wildcard``, so a missing or misnamed patch               applied with ``--fuzz=0 --batch --forward``, so  seen to fail with a patch removed and with a
drops out of the list. At 35e0dba eco/strip_mask           a missing patch or a hunk whose context no       frozen line in a hunk's context changed
holds no patch, and ``make strip-mask-copy``               longer matches stops the copy. The stamp depends (record *Release 1.4: strip mask ECO*)
marks an unpatched copy as applied. ``patch``              on every patch and every frozen file, so a
also applies a hunk with fuzz 2 and exits 0, and           change of either makes the copy again. The
a removed patch leaves a stale copy, since no              frozen files stay under ``signoff lock``, run
prerequisite is newer than the stamp                       from the project root
Mask change inside a beat. Mask 0x01 and [A      none      Works. First beat: ``collide[2]`` keeps B out    ``mask``, part "inside beat", both orders
strip 0, config 0x0A <- 0x00, B strip 0, end]: A           and, B being unmasked, sets ``collision_drop``,
goes alone under 0x01, then the write, then B              so one empty word with ``dropped = 1``. Second
and end under the forwarded 0x00. Mask 0 and [A            beat: B is masked, so ``collision_drop`` stays 0
strip 0, config 0x0A <- 0x01, B strip 0, end]: A           and the word holds A with ``dropped = 0``
is written, then B goes under the forwarded 0x01
Two configuration words in a row ([config 0x0A   none      Works. In t+1 the second word is taken and no    ``mask``, parts "two writes", "write then
<- 0x01, config 0x0A <- 0x02, strip 0, strip 1],           segment runs. In t+2 the forward gives 0x02, or, threshold", "half wait" and "gap"
and a mask write followed by a threshold write),           behind a write to another address,
and a mask write whose next segment waits for a            ``strip_mask`` already holds 0x01. A segment
free half or for ``cl_valid``                              that waits reads ``strip_mask``, written at the
                                                           end of t+1
Locked cases in the copy. The copy's model       moderate  The copy's model writes every run into a folder  ``make strip-mask-copy``, seen to fail once
rewrites every case there, the ten locked runs             of its own. Each locked file must come out       with the model's bin-edge test changed
included, and nothing compares them with                   equal, or the copy stops, and only the new runs  (config.beats.hex differs); the ten locked
tests/cases. A model patch that changes one                join the copy's cases                            runs in the ECO's bench
result at mask 0, or a test patch that draws one
more random number in a shared generator,
changes the locked runs' beats or words, and the
ECO's bench no longer runs the locked cases
All eight strips masked. Mask 0xFF with [strip   none      Works. The segment still takes a half            ``mask``, part "all masked"
0, strip 1, strip 2, end], with the event spread           (``needs_half`` reads raw kinds), every
over two beats and its end in the second, and              ``count`` of the half is cleared, and the slot
with [A strip 0, B strip 0, end, idle]                     ends after 16 pick cycles. Each event gives one
                                                           word with ``empty``, ``last`` and its tag, and
                                                           ``dropped = 0``
Mask write inside an event. [strips 0 to 3],     none      Works. E is written, F and C are masked, and A,  ``mask``, parts "same beat", "next beat" and
then [E strip 4, config 0x0A <- 0x20, F strip 5,           B and D are written. The write waits only for    "next beat after gap"
end]; and [A strip 0, B strip 1, config 0x0A <-            earlier ended events, never for its own open
0x02, idle] followed at once, or after a                   event
``cl_valid`` gap of 5 cycles, by [C strip 1, D
strip 2, end, idle]
Strip past 32 clusters. Mask 0x01 with 40 strip  none      Works. Masked words leave ``count`` and          ``mask``, part "overflow"
0 clusters in one event; and one event of 20               ``overflow`` alone. The first event has an empty
strip 0 clusters, a write of 0x01, 15 more, a              strip 0 and ``dropped = 0``. In the second, 12
write of 0x00 and 15 more                                  of the last 15 go to addresses 20 to 31 and 3
                                                           overflow, so strip 0 holds 32 and
                                                           ``dropped = 1``
Drop only from masked words. Mask 0x02 with [A   none      Works. ``word_masked`` clears the collision and  ``mask``, part "masked drop"
strip 1, B strip 1, end, idle], and with 33                the mask bit clears ``overflow[1]``, so both
strip 1 clusters in one event                              events have ``dropped = 0``
Masked cluster with the highest E_T. Mask 0x0C   none      Works. The masked clusters are in no list, so    ``mask``, part "highest"
with [strip 3 E_T 1000 phi 1005, strip 0 E_T 300           seed 0 is the 300, with energy 300 and no
phi 1000, strip 2 E_T 15 phi 1003, end]                    satellite. At mask 0 the 1000 is seed 0 and
                                                           claims the 15
Head banks and counts. Half 0 holds an event     none      Works. ``count`` is 1, so ``second_valid`` is 0  ``mask``, part "head bank"
whose strip 0 is [900, 800]. Two events later,             and the stale 800 in bank entry 1 is never a
in half 0 again, strip 0 gets 300, a write of              seed or satellite. The 250 is on ``strip_data``
0x01, then 250                                             but opens no gate
Reset in mid-traffic after a write of 0xFF, a    none      Works. ``u_mask_gate`` is open in reset and the  Run ``mask_reset``; four-state reset
reset of one cycle between a mask write and the            reset branch comes first, so the mask is 0 after simulation
next event, and a mask write still in                      every reset. The first beat after reset (a strip
``config_write`` at the first edge of the local            0 cluster) is written
reset
Scan. The 8 mask flops and ``u_mask_gate`` are   low       The ECO reconnects the D pins of the changed     Scan shift check through every chain of the
new, while the 107 changed flops already sit in            flops and keeps their instances, and adds the 8  ECO netlist; ``scan_description``; the
the top's chains                                           new flops to one of chains 32 to 39. The chain   ``make views-strip-mask`` manifest
                                                           table and DEF SCANCHAINS are written from the
                                                           ECO database
The change says that ``cl_ready``'s timing does  moderate  No RTL change. The specification says that the   ``mask``, part "admission", under the bench's
not depend on the mask. It does, through the               input stage handles a masked word as an unmasked ``cl_ready`` check, with
slot. Three one-beat events [strip 0 E_T 100,              one, and that ``cl_ready`` still follows the     ``FIGURE latency_cycles``
end, idle, idle] are offered in cycles 0, 1 and            seed count through the slot length and the
2 to an idle block. At mask 0 the first event              output buffer's credits, as for a threshold
has a seed, its half returns at slot cycle 47              change
and the third beat is taken in cycle 51. At mask
0x01 it has none, its slot ends at slot cycle 15
and the third beat is taken in cycle 19
Configuration wait. A sixteen-seed event ends,   none      Works. The write waits with ``cl_ready`` low     ``mask``, part "config wait"
and the next beat is [config 0x0A <- 0x01, strip           until the event's last seed beat is in the
0, end, idle]                                              output register, as every configuration word
                                                           does. The earlier event keeps its strip 0, which
                                                           was written before the write
Decode. The locked configuration case writes no  none      Works with the 8-bit compare in the register and ``mask``, part "address"; the locked
address whose low four bits are 0xA, so a                  in the forward. The first four writes are        ``config`` run
four-bit decode of 0x0A would pass it. Writes of           ignored and the last sets the mask to 0x01
0xFF to 0x1A, 0x8A, 0xCA and 0x0B, then config
0x0A <- 0xFF01
The register tables of the specification and of  low       Both documents get the strip mask register and   ``mask`` against the model, which implements
the interface leave 0x0A unlisted, so they say             the rules of the change (Configuration           the Algorithm section
that a mask write is ignored, and the Algorithm            registers, Algorithm, Input corner cases,
counts every cluster toward 32 and toward the              Requests that meet) for release 1.4
drops
================================================ ========= ================================================ ==============================================

Release 1.3 review
==================

Release 1.3 was read again before the strip mask ECO was built on it:

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
R19. The top's constraints state the tile's mean moderate  A project check measures the tile's mean         ``tile_insertion`` in ``make checks`` (run by
insertion at SS, TT and FF (175.8, 128.9 and               insertion at each corner on the tile of the same ``make signoff``), and
102.6 ps) as figures of the tile build of commit           build, from its netlist and sign-off's           ``make tile-insertion-test``, which needs it to
e374528, and nothing checks them against the               parasitics, and fails where a stated figure is   fail with the fast figure moved by 2 ps
tile of the same build. A changed tile would               more than 1 ps off. On release 1.3's tile it
misstate the budget on the tile pins that the              gives 175.826, 128.940 and 102.580 ps
top drives
R20. On release 1.3's placement all eight SRAM   moderate  Not in this release: the frozen design's scripts Record *Clock plan at the top's boundaries*;
clock buffers hang on one upper net of the                 stay as they are for the ECO. Recorded for a     README, what is left as it is
register tree (the nearest tap). Skew at SS went           later release of the base
from 41.5 to 75.3 ps and the top's setup from
+23.5 to +17.1 ps, the top's mean came 13 ps
later at FF, and the inputs' ECO hold margin
went from 15 to 20 ps. The result depends on the
placement
================================================ ========= ================================================ ==============================================

Release 1.4 review
==================

Release 1.4 was read again against the latency allotment and the hand-off
views. The findings were fixed in release 1.5:

================================================ ========= ================================================ ==============================================
Failing case                                     Severity  Fix                                              Covered by
================================================ ========= ================================================ ==============================================
R21. Right after a sixteen-seed event, the beat  serious   The interface allows one end-of-event word a     ``test=mask``, whose last two parts offer end
``[cluster, end, cluster, end]`` closes two                beat. A registered ``cl_ready`` cannot see the   markers one a beat with an ended event in one
seeded events while the first holds a half, and            beat that it takes, and the only rule that would half (latency 154); the case
the second waits for two slots: 200 cycles from            stop such a beat holds ``cl_ready`` low while an ``two_ends_one_beat``, which CI requires the
its end marker. In random traffic one beat                 ended event holds a half, which loses the        bench to fail with latency 200; record
closed events of three, one and no seeds while a           48-cycle rate (75 to 95 cycles between the       *Release 1.5*
four-seed event held a half, and the last two              events of the run ``workload``)
left 187 and 188 cycles after their ends
R22. The top's timing models carry no setup arc  serious   The models are written in the constraints' mode  Model arc check in ``make views``, whose pass
on ``scan_in[39:0]`` or ``scan_en``, because               model, with ``scan_en`` free and no exception on the manifest requires;
they are written from the flow's constraints,              the scan ports. A hand-off check requires a      ``scripts/model_arcs_test.sh`` in CI; record
which leave those ports' setup out. A chip that            setup and a hold arc on every input that the     *Release 1.5*
times the macro by its models never checks the 3           netlist reads
ns shift budget
================================================ ========= ================================================ ==============================================

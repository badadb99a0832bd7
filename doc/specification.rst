==========================
Abelia-SC specification
==========================

Abelia-SC builds electron superclusters for one endcap sector of the calorimeter
trigger. Each event brings up to 256 clusters in eight r/z strips. The top level,
``abelia_sc``, writes the strips into eight SRAMs, picks up to sixteen seeds and
streams every cluster through a chain of sixteen road tiles. Each tile,
``road_tile``, holds one seed, claims the satellites that fall inside its road and
sums their energy and energy-weighted phi offset. The top divides the two sums and
sends one supercluster word for each seed.

The block runs at the chip's 1.125 GHz (period 888.8 ps) and is built on ASAP7
as a 1.25 GHz speed grade (period 800 ps), so every functional path has
88.8 ps in hand at the chip's clock. It has two levels: the tile, hardened
once and placed sixteen times, and the top. There is one clock domain.
The ports, registers and handshakes are tabulated in the interface description
(*Abelia-SC interface*). This document covers function, timing, floorplan and
clocking, and derives the main sizes and margins.

This document describes release 1.4, the strip mask ECO build. It adds one
configuration register, the strip mask at address 0x0A, to release 1.3's
routed top, and leaves the tile and every other function as they were. The
parts that differ from release 1.3 carry the note *Release 1.4 (strip mask
ECO build)*. Release 1.3's build has no register at 0x0A and ignores writes
to it, as it does at every unlisted address. Release 1.5 is the same build,
with the input held to one end-of-event word a beat, which holds for release
1.3's build too. Figures quoted from runs in this document are those of
release 1.3's build.

Operation
=========

An event arrives as a stream of cluster words followed by an end-of-event word.
The clustering partition sends four words a cycle, each from a different strip,
and sorts the clusters of each strip by E_T. Configuration words arrive in the
same stream.

The event's clusters are written into one half of each strip's SRAM. While the
next event fills the other half, the picker merges the eight strip lists from
their heads and takes the sixteen largest clusters above the seed threshold.
Seed ``p`` is loaded into tile ``p``. Then 32 satellite beats follow, beat ``k``
carrying entry ``k`` of every strip in lane ``s = strip``. Each tile tests the
eight lanes against its road. The first tile, in rank order, whose road holds an
unclaimed satellite claims it, and the claim travels on with the cluster. When
the last beat has passed, each tile adds the seed's own energy, chooses the
charge sign with more energy and passes its sums down the result chain. The top
divides, rounds and writes one word per seed to the output.

Words
=====

Cluster input word
------------------

Every 64-bit word of the input beat has a kind in bits [39:38].

====== ============== ==============================================
Bits   Field          Meaning
====== ============== ==============================================
13:0   ``et``         transverse energy, 0.25 GeV LSB, unsigned
25:14  ``phi``        sector phi, unsigned, 0 to 4095
34:26  ``eta``        eta, unsigned, 0 to 511
37:35  ``strip``      r/z strip, 0 to 7
39:38  ``kind``       0 idle, 1 cluster, 2 end of event, 3 configuration
63:40  ``flags``      carried by the clustering partition, not used here
====== ============== ==============================================

An end-of-event word carries the event tag in bits [7:0]. A configuration word
carries a register address in bits [23:16] and data in bits [15:0]. Other bits
of these two kinds are ignored. Idle words are skipped.

Beat ``cl_data[255:0]`` holds word 0 in bits [63:0] up to word 3 in bits
[255:192]. A beat is handled in word order, word 0 first.

Supercluster output word
------------------------

====== ============== ==============================================
Bits   Field          Meaning
====== ============== ==============================================
21:0   ``energy``     summed E_T of the winning sign, seed included
33:22  ``phi``        energy-weighted phi, clamped to 0 to 4095
42:34  ``eta``        seed eta
45:43  ``strip``      seed strip
46     ``sign``       0 positive road won, 1 negative road won
50:47  ``rank``       seed rank, 0 to 15
51     ``empty``      the event had no seed
52     ``dropped``    the event lost clusters (strip overflow or collision)
53     ``last``       last word of the event
61:54  ``tag``        the event tag from its end-of-event word
63:62  zero
====== ============== ==============================================

An event with ``n`` seeds gives ``n`` words in rank order, the last with
``last = 1``. An event with no seed gives one word with ``empty = 1`` and
``last = 1``, and every field but ``dropped`` and ``tag`` zero. ``dropped`` and
``tag`` are the same on every word of an event.

Configuration registers
=======================

A configuration word writes the register at its address. An address that is not
listed is ignored. There is no read-back. Reset loads the defaults.

=============== ========================= ===== ============================
Address         Register                  Bits  Reset value
=============== ========================= ===== ============================
0x00            seed threshold            14    20 (5 GeV)
0x01 to 0x07    bin edge 1 to 7           14    40, 60, 80, 120, 160, 240, 400
0x08            eta half-window           9     12
0x0A            strip mask (release 1.4)  8     0
0x40 to 0x7F    road table entry          16    see below
=============== ========================= ===== ============================

Road table entry ``0x40 + 8 b + d`` belongs to seed-energy bin ``b`` and strip
distance ``d``. Its data bits [7:0] hold the near bound and bits [15:8] the far
bound, both in sector-phi units. The reset table opens with strip distance and
narrows with seed energy::

    near(b, d) = 8 + 4 d - b
    far(b, d)  = 16 + 16 d - 2 b

For example bin 0 at distance 7 has near 36 and far 128, and bin 7 at distance 0
has near 1 and far 2.

*Release 1.4 (strip mask ECO build).* The strip mask at 0x0A is new. Data
bit ``s`` set masks strip ``s``, and every cluster word of that strip is then
left out of its event (Algorithm, step 1). The reset value 0 masks nothing,
so the block then gives release 1.3's function bit for bit. Address 0x09
and every other address outside the table stay unlisted.

Algorithm
=========

The reference model in ``model/`` implements this section, and the testbench's
expected words come from it.

1. **Strip lists.** Each cluster word goes to the list of its strip, in arrival
   order. A strip holds at most 32 clusters per event. A 33rd cluster is dropped,
   and so is a word whose strip already received a word earlier in the same
   beat. A drop sets the event's ``dropped`` flag.

   *Release 1.4 (strip mask ECO build).* A cluster word whose strip is set in
   the strip mask is masked. A masked word is not stored, so it is never a
   seed or a satellite. It does not count toward its strip's 32 clusters, and
   it never sets ``dropped``, neither as a cluster past 32 nor as the later
   word of a collision. End-of-event and configuration words are never
   masked. The mask applies in stream order: a write to 0x0A holds for every
   cluster word after its configuration word, the later words of the same
   beat included, and not for the words before it.

2. **Seeds.** The picker merges the eight lists from their heads. At each step it
   takes the head with the largest E_T, the lower strip on a tie, and moves that
   strip's head to its next entry. It stops after sixteen picks, when the largest
   head is not above the seed threshold (``et > threshold`` is needed), or when
   every list is empty. Pick ``p`` is seed rank ``p``. Because the merge works on
   the lists as stored, an unsorted strip still has one defined answer: the
   picker may then stop on a small head even though a larger cluster lies
   deeper in that list. The seed's energy bin is the number of bin edges that its
   E_T reaches (``et >= edge``), 0 to 7, counted edge by edge, so unordered
   edges are allowed.

3. **Roads.** For a satellite in strip ``s`` and a seed in strip ``s0``, the strip
   distance is ``d = |s - s0|`` and ``dphi = phi - phi0`` as a 13-bit signed
   number. With ``near`` and ``far`` from the seed's bin and ``d``, the positive
   road holds ``-near <= dphi <= far`` and the negative road holds
   ``-far <= dphi <= near``. Both also need ``|eta - eta0| <= window``.

4. **Claims.** Every picked seed is marked in the stream and is never claimed.
   Every other cluster passes the tiles in rank order. The first tile that holds
   a seed and whose positive or negative road holds the cluster claims it. A
   claimed cluster is not claimed again.

5. **Sums.** For each sign, the tile adds the E_T of every satellite that it
   claimed and that lies inside that sign's road to ``E`` (22 bits), and
   ``E_T * clip(dphi, -256, 255)`` to ``W`` (32 bits, signed). A satellite inside
   both roads counts in both. After the event the seed's E_T is added to both
   ``E``. The positive sign wins when ``E+ >= E-``.

6. **Result.** ``phi = clamp(phi0 + round(W / E), 0, 4095)``, where ``round``
   goes to the nearest integer and ties go away from zero. ``E`` is at least the
   seed's E_T, which is above the threshold, so it is never zero, and
   ``|W / E| <= 256``. In integers: ``q = (2 |W| + E) div (2 E)``, with the sign
   of ``W``.

Worked example
--------------

Take the reset configuration (threshold 20) and one event with a seed of E_T
400 (100 GeV, bin 7) in strip 2 at phi 1000, eta 100, and two clusters that are
not above the threshold:

* strip 3, phi 1020, eta 105, E_T 16. Distance 1, so near = 8 + 4 - 7 = 5 and
  far = 16 + 16 - 14 = 18. ``dphi = 20`` lies outside both roads (far is 18), so
  it is not claimed.
* strip 4, phi 970, eta 95, E_T 20. Distance 2, near = 9 and far = 34.
  ``dphi = -30``: the positive road needs ``dphi >= -9`` and fails, the negative
  road needs ``dphi >= -34`` and holds. The cluster is claimed, and adds 20 to
  ``E-`` and ``20 * -30 = -600`` to ``W-``.

After the event ``E+ = 400`` and ``E- = 420``, so the negative sign wins. The one
word of the event carries energy 420, rank 0, ``last = 1``, ``sign = 1`` and
``phi = 1000 + round(-600 / 420) = 1000 - 1 = 999`` (``-1.43`` rounds to ``-1``).
A cluster of E_T 21 or more would have been picked as a seed itself, and a seed
is never claimed.

Clip and clamp
--------------

Road bounds are at most 255, so a claimed satellite always has
``|dphi| <= 255`` and the clip to [-256, 255] does not act. The result phi is an
energy-weighted mean of the seed's and the satellites' phi values, all inside 0
to 4095, so the clamp does not act either. Both are kept because the
requirements define the sums and the result that way, and a later change of the
bound width would make them live. Tests reach the nearest values: ``dphi`` of
255 and -255 inside a 255 road, -256 outside it, and seeds at phi 0 and 4095.

Input corner cases
------------------

* A beat holds at most one end-of-event word (*Abelia-SC interface*, Input
  stream), so one beat closes at most one event. The words of the next event
  may follow it in the beat, and an event may be empty. A beat with more
  end-of-event words is still handled word by word and every event in it is
  written and reported, but the events after its first end-of-event word can
  wait for two slots (Latency).
* Two words of one strip in the same beat collide even when an end-of-event or
  configuration word stands between them. The earlier one is written and the
  later one is dropped.
* Configuration data wider than its register is cut to the register's low bits
  (threshold data 0xFFFE gives 16382).
* A word is idle when its kind is 0, whatever its other bits hold.
* *Release 1.4 (strip mask ECO build).* A masked word still takes its strip's
  place in its beat for the collision rule, which reads only the kinds and
  strips of the words. A later unmasked word of that strip is dropped and sets
  ``dropped``, and a later masked word is dropped without setting it. With A
  and B two cluster words of strip 0:

  * with the mask at 0x01, the beat ``[A, configuration 0x0A <- 0x00, B,
    end]`` gives an empty event with ``dropped = 1``, because A is masked and
    B is unmasked but collides with A;
  * with the mask at 0x00, the beat ``[A, configuration 0x0A <- 0x01, B,
    end]`` gives an event that holds A alone with ``dropped = 0``, because B
    collides with A but is masked.

* *Release 1.4 (strip mask ECO build).* Apart from the collision flag, the
  input handles a masked word like an unmasked one. It belongs to its
  segment, it opens the event's SRAM half and it waits for a free half, so an
  event whose clusters are all masked still takes a half. Such an event has
  no seed and gives one empty word. Mask data is cut to bits [7:0], so data
  0xFF01 masks strip 0 alone.

Event timing
============

Slots
-----

An event owns a 48-cycle slot of the SRAM read ports: 16 pick cycles and then 32
stream cycles, one satellite beat a cycle. This is the ``256 / LANES + 16`` of
the requirements at eight lanes. Slots follow each other without gaps while
events are ready and the output buffer has room, so the core accepts one event
every 48 cycles. An event without a seed has nothing to stream, so its slot ends
after the 16 pick cycles and its half is released then.

The input carries four words a beat and handles the beat at the head of its skid
buffer in segments, one a cycle: each configuration word alone, and the other
words cut after every end-of-event word (*Abelia-SC interface*, Input stream).
At full rate the port therefore takes one cycle for each beat and one more for
each segment past a beat's first. An event of ``n`` clusters in beats of its own
needs ``ceil((n + 1) / 4)`` beats, and one cycle more when words follow its
end-of-event word in its last beat. Eight full events of 256 clusters offered
back to back, each with its end-of-event word in a beat ``[end, idle, idle,
idle]``, are taken 66 cycles apart; when each event's words follow the previous
event's in the same beats, they are taken 65 cycles apart. Full events are
therefore bound by the input at 65 or 66 cycles, inside the 84-cycle spacing at
which the chip's time slices deliver them, while the core's slot stays 48
cycles. The 48-cycle rate is seen at the output for events of up to 176 clusters
sent back to back, and for full events that have queued behind an ``sc_ready``
stall. The testbench measures it as the spacing of the last words of consecutive
sixteen-seed events, since with unequal seed counts the last words are 48 cycles
plus the difference in seed counts apart.

SRAM halves
-----------

Address bit 5 of each strip SRAM selects a half, and each half holds one event.
An event takes the free half at its first word and gives it back at the edge
that ends the last read of its stream (slot cycle 47). The tags of the last
beats come from the picker's own copy of the counts, which holds until the next
slot starts. The stream keeps its own copy of
the half's counts, so the writer may reset them as soon as the half is back.
The first two entries of each strip are also captured into a head bank as they
are written, one bank per half, so the next event's first words never replace
the heads of an event that is still being picked.

Picking
-------

The picker compares only registers: the head and the second entry of each
strip. In every pick cycle each strip reads entry ``i + 2`` behind its head from
an address register, and only the picked strip uses the data. After a pick, the
chosen strip's second entry moves up to the head and the read refills the
second entry one pick ahead. When the same strip is picked twice in a row, the
SRAM output loads the head directly. The SRAM output only ever loads a
register. Reads stay below each list's count, so nothing is read before it is
written.

Picks within one strip always take a prefix of its list, so the picker keeps a
pick count per strip instead of a mask, and an entry is a seed when its index is
below its strip's pick count.

Stream
------

Beat ``k`` of the stream reads entry ``k`` of every strip and tags each lane
with valid (``k`` below the strip's count), seed (``k`` below the strip's pick
count) and claimed (0). The stream always has 32 beats when the event has at least one seed; the
first beat has ``first = 1`` and beat 31 has ``last = 1``. An event without a
seed sends nothing down the chain.

Seed beats and satellite beats leave the top through one output register. Both
take three cycles from their slot cycle to that register (pick or read, tag or
row select, output register), so the event's seed beats occupy the chain in the
16 cycles directly ahead of its first satellite beat and never meet a satellite
beat. Slot cycles after the last seed, up to 16, leave idle beats.

A seed beat carries the seed's fields, its rank, the eta half-window and the
road row of its bin: near and far for strip distances 0 to 7.

Tiles
-----

A tile passes every beat on in exactly three cycles: input port register,
road-test register and output port register. A tile that holds no seed takes
the first seed beat that it sees, and passes an idle beat in its place. Since
the top sends seeds in rank order, seed ``p`` lands in tile ``p``. The seed
register loads from the input port register, so the beat right behind the seed
is already tested against it. At tile 15 the rank-15 seed arrives one cycle
before satellite beat 0. When the beat with ``last = 1`` passes, the tile's
result stage copies the seed's fields and the tile is free for the next seed.

The accumulate loop sits beside the chain::

    acc <= (first ? 0 : acc) + (claimed ? sum : 0)

with four such loops per tile (energy and weighted sum for each sign), after a
product stage and an adder-tree stage. The accumulators run only during an
event.

Result chain
------------

The result chain runs beside the satellite chain with two register stages per
tile. Each tile inserts its result exactly ``D = 6`` cycles after the last beat
entered its input port register, the same in every tile. Tile ``k``
finishes three cycles after tile ``k - 1`` and the chain moves two cycles per
tile, so tile ``k`` inserts into the slot just behind tile ``k - 1``'s result,
which is always empty. The results of an event leave tile 15 one a cycle, in
rank order. A tile with no seed inserts nothing.

Configuration during traffic
----------------------------

The seed threshold, bin edges, eta window and road table are read while seeds
are picked and their seed beats are formed. A configuration word therefore
waits at the input until every earlier event's last seed beat has been loaded
into the top's output register. An event counts as earlier when its
end-of-event word comes before the configuration word in the stream, so an
event that is still open when the word arrives is picked under the new value.
The input counts an event as done two cycles after its pick phase ends, which
is when a rank-15 seed beat would reach that register, so the wait can be up
to 15 cycles longer than needed for events with fewer seeds. The write then
goes through one register and takes effect at the next edge. Every
configuration word waits, and one to an unlisted address then changes
nothing. The words before it in its beat, an end-of-event word among them,
are handled at once, so a beat such as ``[cluster, end, configuration,
idle]`` cannot deadlock. The words after it wait with it.

``cl_ready`` goes low from the cycle after a waiting configuration word becomes
the next word to be handled, so one beat can still be taken behind it. That
beat waits in the skid buffer and is handled after the write, in stream
order. For example, with ``sc_ready`` high, take ``[cluster, cluster, end,
idle]`` in cycle ``t`` and ``[configuration 0x00 <- 20, idle, idle, idle]`` in
``t + 1``. ``cl_ready`` is low in ``t + 2``, high in ``t + 3``, when a beat
without an end-of-event word is taken, and low from ``t + 4`` until the wait ends: the configuration word is
handled in ``t + 21``, after the event's pick phase, and ``cl_ready`` rises in
``t + 23`` once the skid buffer has room. When the configuration beat finds
the skid buffer empty, the extra beat is taken in the cycle right after it.

*Release 1.4 (strip mask ECO build).* A mask write waits like every other
configuration word, although the mask is read only while words are written.
The words after a configuration word can be taken in the very cycle in which
the write register holds it, one edge before the target register is written.
The strip writer therefore reads the mask through a forward from the write
register: while that register holds a write to 0x0A, its data bits [7:0]
stand in for the mask register. Every word after the mask write sees the new
value, and no cycle is added. For example, with the mask at 0 the beat
``[configuration 0x0A <- 0x01, cluster of strip 0, end, idle]`` takes the
configuration word in cycle ``t`` and the cluster and end in cycle ``t + 1``,
under the forwarded 0x01, so the event is empty. Without the forward the
cluster would be written under the old mask.

Input admission
---------------

After the input accepts a beat that holds an end-of-event word, ``cl_ready``
goes low from the next cycle for as long as both SRAM halves hold events whose
end-of-event word has been accepted. Without this, short events would sit in the
skid buffer behind two full halves, and the third would leave well after 180
cycles (three three-cluster events in cycles 0, 1 and 2 gave 218).

``cl_ready`` is a register, so it cannot see the beat that it lets in, and
the rule acts only from the cycle after a beat. With one end-of-event word to a
beat, as the interface requires, each accepted beat closes at most one event,
so at most two ended events hold the halves and an event waits for one other
slot at most. A beat that closed two events while a third held a half would
leave the last of them waiting for two slots. Right after a sixteen-seed
event, the beat ``[cluster, end, cluster, end]`` gives its second event 200
cycles. A registered ``cl_ready`` could only prevent that by staying low
whenever an ended event holds a half, which would take the next event's
beats only after that slot and lose the 48-cycle rate, so the interface
forbids the beat instead.

*Release 1.4 (strip mask ECO build).* The mask changes how many seeds an event
has, and with them the length of its slot and the output buffer words that it
returns. An event with fewer seeds, or none, gives its half back sooner, so
``cl_ready`` can rise earlier, exactly as after a change of the seed
threshold. For example, take three one-beat events ``[cluster of strip 0 with
E_T 100, end, idle, idle]`` offered in cycles 0, 1 and 2 to an idle block. The
third beat waits for the first event's half. With the mask at 0x01 the first
event has no seed, its slot ends after the 16 pick cycles and not at slot
cycle 47, and the third beat is taken 32 cycles earlier than with the mask at
0.

Output buffer and back-pressure
-------------------------------

The output buffer holds 48 words: 47 entries and the ``sc_data`` port register.
Before a pick phase starts, event control reserves sixteen words in the cycle
before its first pick cycle, and waits while they are not free. The words
that the event does not use come back two cycles after its last pick cycle,
and a reservation can use them from that cycle on. A word taken at the port
comes back at the edge that takes it, and a reservation can use it in the
next cycle. For example, with ``sc_ready`` high, two sixteen-seed events,
then an event without a seed, then a seeded event: the buffer is short of
sixteen free words until the empty event's 15 come back, so the last event's
slot starts in the third cycle after the empty event's last pick cycle, two
cycles later than with room in the buffer. The chain never stalls, so a
stalled ``sc_ready`` first stops new pick phases, then fills the SRAM halves,
then lowers ``cl_ready``, and no result is lost.

Latency
-------

Latency runs from the cycle in which the end-of-event word is accepted to the
cycle in which the event's last supercluster word is accepted. It must not
exceed 180 cycles with ``sc_ready`` high from two cycles before the
end-of-event word is accepted until the event's last word is taken, for every
stream that keeps to one end-of-event word a beat.

====================================================== ======
Step                                                   Cycles
====================================================== ======
wait for the previous event's slot (worst case)         47
event ready after its end-of-event word                  3
pick phase                                              16
stream, read and tag latency, last beat leaves the top  35
sixteen tiles at three cycles                           48
product, tree, accumulate, sign choice, result chain     7
collector register, divider (11 stages), rounding       13
output buffer write and read, output register            2
total                                                  171
====================================================== ======

The first row is the rest of one slot, because at most one ended event is
ahead (Input admission). The condition on ``sc_ready`` matters after a stall.
An event whose end-of-event word is taken in the cycle in which ``sc_ready``
rises, with three sixteen-seed events in the output buffer and a fourth in
the other half, leaves 182 cycles later: 16 cycles to free room for the
fourth event's reservation, that event's slot, then its own. With
``sc_ready`` high for two cycles before its end-of-event word, it leaves 180
cycles later.

A four-cycle hop would add 16 cycles and break the allotment, so the hop stays
at three. With ``L`` lanes the total is about ``2 ceil(256 / L) + 107``: 181 at
seven lanes and 193 at six. ``LANES`` therefore stays at 8.

Results leave the chain about 105 cycles after their pick phase starts, so at
one event every 48 cycles three events are in flight, which the 48 words of
the output buffer cover.

Reset
=====

``rst_n`` is synchronous and active low. It is registered at the top's port and
reaches each tile through a registered tree, and each tile registers it once
more. Every flop, top and tiles alike, takes its reset from three register
stages, so the whole block enters and leaves reset on the same clock edge. A
reset of any length, one cycle included, clears every event in flight, the
SRAM half ownership, the output buffer and the configuration, which returns to
its reset values. SRAM contents are not cleared and are never read before they
are written. ``cl_ready`` and ``sc_valid`` are low from the edge at which the
port register first holds reset until every register behind them has left
reset, so no port accepts a transfer while the logic behind it is in reset.

Scan and clock gating
=====================

Every flop is replaced by a scan flop. The tile has four chains. The top joins
the chains of neighbouring tiles in pairs (tiles 0 and 1, 2 and 3 and so on) as
its chains 0 to 31 and stitches its own flops into chains 32 to 39, so no chain
is longer than about 1,500 flops. In shift mode ``scan_en`` is high and the
clock runs at 100 MHz.

Clock gates sit behind the ``clock_gate`` wrapper, whose test enable is
``scan_en``. Lane payload registers are gated by beat valid, seed and result
registers by their load, accumulators by event activity, and configuration
registers and output buffer entries by their write. A synchronous reset needs a
clock edge, so every gate's enable includes the local reset. The valid, first,
last and claimed flags stay on the free-running clock, because a gated valid
bit would repeat the last beat through idle cycles.

Floorplan
=========

Tile
----

The tile is 34.29 x 85.86 um, aspect 1:2.5, with the long edges west and east,
routed on M1 to M5. The plan's 44 x 111 um assumed about 23,000 cells; the first
synthesis gave 10,502 cells and 1,485 um2, so the core (33.21 x 84.78 um, 615
sites by 314 rows) was sized from the scan netlist's 1,630 um2 at 58%. The
difference comes from the chain: it carries the 35 bits of each lane that a
tile uses (E_T, phi, eta) and not the whole 64-bit cluster word, and the
strip is the lane number. ``sat_in_*`` and ``res_in_*`` are spread along the west edge in
lane order and ``sat_out_*`` and ``res_out_*`` mirror them on the east edge.
``clk``, ``rst_n`` and scan sit on the north edge, with ``clk`` at its middle.
Each lane's logic lies as a horizontal band between its pins. The tile's M5
straps are its power pins.

Top
---

The top holds two rows of eight tiles on a die of 443.0 x 186.3 um. The south
row holds tiles 0 to 7 in R0, so the chain runs west to east, and the north row
holds tiles 8 to 15 in R180, so it runs back east to west. Both rows face their
clock pins into the central channel. Every channel between tiles is 10 um wide
(12 at most), and tile 7 reaches tile 8 through a 14 um margin at the east edge.
A column 80 um wide at the west edge holds the top's logic: the cluster pins on
the south edge at its foot, the input stage and the SRAMs with pins facing the
logic, the picker and streamer beside tile 0, and the collector, divider and
output buffer beside tile 15, with the supercluster pins on the north edge.
Eight stacked SRAMs need 224 um, more than the 182 um core height, so they
stand in two stacks of four (strips 0 to 3 at the west edge, strips 4 to 7 an
8 um channel further east), both mirrored so their pins face east.

The sizes follow from the tile: a tile pitch of 44.334 um (34.29 + 10, rounded
up to sites), a row pitch of 96.12 um (85.86 + 10.26), a core of 438.7 x 182.0
um and a 2.16 um margin between die and core.

Top signals use M1 to M7. M8 and M9 carry the power mesh: straps 2 um wide in
pairs every 6 um on both layers, the widest that the kit allows, with the M9
straps as the top's supply pins. The mesh drops through stacked vias onto the
tiles' M5 straps about every 6 um, inside the 20 um that the tile's drop budget
assumes. The SRAMs have straps of their own on M5 over their M4 rails, tied by
M6 and M7 and carried up to M8, because each SRAM draws 3 mW in 234 um2, about
seven times a tile's current density. The supplies come from a flip-chip bump
array over the block, VDD and VSS alternating on a 30 um checkerboard that is
lined up with the SRAM column.

Clocking
========

The clock pin sits on the south edge under the middle of the rows. The trunk
runs north up the channel between tiles 3 and 4 to the middle of the central
channel on M7, built by hand from two BUFx24, and branches as an H-tree (two
and four BUFx16f, eight BUFx12f leaves) to the sixteen tile clock pins, each
leaf serving a south and a north tile whose pins face each other. A tap beside
the trunk's end feeds the tree of the top's own flops, which the tree builder
balances against the tile pins' arrival plus the tiles' internal insertion.

The SRAMs are clocked ahead of the registers around them. Each SRAM asks its
inputs to hold 50 ps after its clock, and its drivers change about 25 ps
after theirs at FF, so each SRAM's two clock pins get a buffer of their own
that hangs two levels of the register tree above the leaf buffer nearest the
SRAM, about 45 ps ahead of the registers at FF. The SRAM's read paths gain
what its input paths lose: its input setup had 107 ps to spare at SS before
the move. The top's registers that drive tile 0's satellite inputs and the
scan inputs of the even tiles stay on their leaves; their budget counts from
the receiving tile's clock (Budgets).

In the release run of release 1.3 (the clean sign-off run at commit 9a219cc,
record *Release 1.3*, top clock report) the tile pins see 169 ps at SS
(108 ps at FF). The top's registers lie between 308 and 384 ps at SS (201
and 243 ps at FF), with a mean of 368 ps (230 ps), and the SRAM clock pins
arrive at 277 to 287 ps at SS (177 to 187 ps at FF), 82 to 92 ps (43 to
54 ps) ahead of that mean. Timed with sign-off's extraction of the same
build (``make boundary-slack``), the SRAM clock pins arrive at 274 to 285 ps
at SS, the registers that drive them at 350 to 372 ps and those that
capture their read data at 354 to 366 ps; at FF the three are 175 to 186,
215 to 237 and 216 to 225 ps.

Budgets
=======

=========================== ============= ==============================================
Budget                      Limit         Split
=========================== ============= ==============================================
clock insertion, any flop   595 ps        top to tile pin about 300 ps, inside the tile
                                          about 200 ps, 25 ps for the port's driving
                                          cell and 70 ps of spread
skew over all flops         100 ps        tile 40 ps, top 50 ps; port registers of
                                          neighbouring tiles within 20 ps
static IR drop per rail     2.5% of 0.7 V top 1.7% to the tile pins, tile 0.8% from the
                                          landing points, 3 mW per SRAM
SLVT cells                  32%           per partition; flops and clock buffers LVT or RVT
cells                       tile 21,000,  planned from the first synthesis (tile 10,502
                            top 34,000    cells, 1,984 flops) at twice its count; top
                                          21,252 with the tiles as cells (9,164 registers)
die area                    tile 2,950    the tile's outline at 58% (34.29 x 85.86 um) and
                            um2, top      the top's (443.0 x 186.3 um)
                            83,000 um2
=========================== ============= ==============================================

Port budgets count from the mean clock arrival at the registers: 400 ps of
outside delay on the cluster inputs and 355 ps on the supercluster outputs. Every
port is registered next to its pin. The hop between tiles leaves one tile's
output port register and reaches the next tile's input port register across a
10 um channel, so each tile port gets half the period as outside delay, 400 ps
at the grade's 800 ps.

Hold on the hop is the tight case at FF: 20 ps of skew between neighbouring port
registers against a clock-to-output of about 40 ps leaves room without hold
buffers on the chain's bits. The chain's minimum budgets are held at both ends
of the hop:

=============================== ================================================
Chain port                      Earliest change after the mean clock arrival
=============================== ================================================
tile chain input                35 ps, derived from flat timing at FF
tile chain output               32 ps plus the 8 ps of hold uncertainty that its
                                check adds, so 40 ps in all: the next tile's
                                35 ps and 5 ps for the two tiles' mean arrivals
tile chain input that the top   35 ps after the receiving tile's mean, set by the
drives (tile 0's satellite      top's constraints on the tile pins in place of
inputs, even tiles' scan        the tile model's checks: from the tile's clock
inputs)                         pin plus its mean insertion at each corner, less
                                the 8 ps of hold uncertainty that the check adds
=============================== ================================================

The SRAM views are typical-only and carry a 10% derate, so figures that rest on
them are estimates.

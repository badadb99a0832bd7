=====================
Abelia-SC interface
=====================

This is what is seen at the ports of ``abelia_sc`` and ``road_tile``, cycle by
cycle, and what happens wherever two requests meet on one resource. Word formats,
configuration registers and the algorithm are in *Abelia-SC specification*,
sections Words, Configuration registers and Algorithm.

This describes release 1.5, whose block is release 1.4's strip mask ECO build,
with the ports of release 1.3. Its one addition, the strip mask register at
0x0A, carries the note *Release 1.4 (strip mask ECO build)* wherever it
changes what is seen. The rules of the input stream hold for both builds.

Top ports
=========

=================== ===== ====== ===================================================
Port                Width Dir    Meaning
=================== ===== ====== ===================================================
``clk``             1     in     1.125 GHz functional clock (signed off at 1.25 GHz), 100 MHz in scan shift
``rst_n``           1     in     synchronous reset, active low
``cl_data``         256   in     four cluster words, word 0 in bits [63:0]
``cl_valid``        1     in     ``cl_data`` holds a beat
``cl_ready``        1     out    the block takes the beat in this cycle (registered)
``sc_data``         64    out    one supercluster word
``sc_valid``        1     out    ``sc_data`` holds a word (registered)
``sc_ready``        1     in     the sorter takes the word in this cycle
``scan_en``         1     in     scan shift enable, also the clock gates' test enable
``scan_in``         40    in     chain inputs; 0 to 31 tile pairs, 32 to 39 the top
``scan_out``        40    out    chain outputs
=================== ===== ====== ===================================================

Both streams are valid/ready: a transfer happens in a cycle where valid and
ready are both high at the rising edge. ``cl_ready`` does not depend on
``cl_valid`` in the same cycle. Once ``sc_valid`` is high it stays high, with
``sc_data`` unchanged, until the word is taken. The sender of ``cl_data`` may
drop ``cl_valid`` or change the beat while ``cl_ready`` is low.

Input stream
------------

A beat holds at most one end-of-event word. The words of the next event may
follow it in the same beat. Every stream that keeps to this meets the latency
of *Abelia-SC specification*, section Latency. A beat with more end-of-event
words is outside the interface: the block still handles every word of it in
order, but it can close two events while a third holds an SRAM half, and the
last of them then waits for two slots and can leave past 180 cycles.

Each accepted beat goes into a two-entry skid buffer, and the input handles
the beat at its head in segments, one a cycle. Each configuration word is a
segment of its own, and the other words are cut after every end-of-event
word. A beat of cluster words, or one whose end-of-event word is its last
word, takes one cycle; ``[end, idle, idle, idle]`` and ``[cluster, end,
cluster, idle]`` take two, and a beat of four configuration words takes four.
When beats follow at once behind a beat of two or more segments, the skid
buffer fills, and ``cl_ready`` is low for a cycle for each segment past the
first.

``cl_ready`` is low in these cases, and high otherwise:

* in reset, and until every register behind the port has left reset;
* while the two-entry skid buffer is full;
* while a configuration word waits, from the cycle after it becomes the next
  word to be handled, so one beat can still be taken behind it (see Requests
  that meet);
* from the cycle after a beat with an end-of-event word is accepted, for as long
  as both SRAM halves hold events whose end-of-event word has been accepted.

*Release 1.4 (strip mask ECO build).* A masked cluster word is taken at the
input like any other, and the cases above hold for it as written. The mask
does change how many seeds an event has, and an event with fewer seeds, or
none, gives its SRAM half back sooner. ``cl_ready`` can therefore rise earlier
than for the same stream unmasked, as it does after a change of the seed
threshold.

Output stream
-------------

Words leave in event order, and within an event in rank order. ``sc_valid`` is
low in reset and until every register behind the port has left reset.
``sc_ready`` may stay low for any time, and no word is lost.

Configuration registers
=======================

Configuration words travel in-band on ``cl_data`` and are written in stream
order. There is no read-back. Reset values and the meaning of each field are in
*Abelia-SC specification*, section Configuration registers.

=============== ==================== ========== =======================
Address         Register             Data bits  Builds
=============== ==================== ========== =======================
0x00            seed threshold       [13:0]     releases 1.3 and 1.4
0x01 to 0x07    bin edge 1 to 7      [13:0]     releases 1.3 and 1.4
0x08            eta half-window      [8:0]      releases 1.3 and 1.4
0x0A            strip mask           [7:0]      release 1.4 only
0x40 to 0x7F    road table entry     [15:0]     releases 1.3 and 1.4
=============== ==================== ========== =======================

Data bits above those listed are ignored. Writes to the unlisted addresses
(0x09, 0x0B to 0x3F and 0x80 to 0xFF) are ignored, and release 1.3's build
ignores writes to 0x0A as well.

*Release 1.4 (strip mask ECO build).* To leave strip ``s`` out of the events
that follow, send a configuration word to 0x0A with data bit ``s`` set. The
write replaces the whole mask, so its data must keep the bits of the strips
that stay masked, and data 0 unmasks every strip. The mask resets to 0. It
holds for every cluster word after its configuration word in the stream, the
later words of the same beat included, and for no word ahead of it. The write
waits like every configuration write until every earlier event has formed its
seed beats, with ``cl_ready`` low from the cycle after it becomes the next
word to be handled (see Requests that meet). The sender
changes nothing else in its stream, since a masked cluster word is accepted
like any other. For example, data 0x0081 masks strips 0 and 7, and data
0xFF01 masks strip 0 alone.

Tile ports
==========

``road_tile`` has ``LANES = 8`` lanes. Lane ``l`` carries strip ``l``.

=================== ===== ====== ===================================================
Port                Width Dir    Meaning
=================== ===== ====== ===================================================
``clk``             1     in     clock
``rst_n``           1     in     synchronous reset, active low, registered once more
                                 inside
``scan_en``         1     in     scan shift enable
``scan_in``         4     in     chain inputs
``scan_out``        4     out    chain outputs
``sat_in_kind``     2     in     0 idle, 1 seed beat, 2 satellite beat
``sat_in_first``    1     in     first satellite beat of an event
``sat_in_last``     1     in     last satellite beat of an event
``sat_in_valid``    8     in     lane holds a cluster
``sat_in_seed``     8     in     lane's cluster is a picked seed
``sat_in_claim``    8     in     lane's cluster is claimed by an earlier tile
``sat_in_data``     280   in     lane payload, or seed payload on a seed beat
``res_in_valid``    1     in     result slot holds a result
``res_in_data``     83    in     result record
``sat_out_*``              out    the same fields as ``sat_in_*``, three cycles later
``res_out_*``              out    the same fields as ``res_in_*``, two cycles later,
                                  or this tile's result
=================== ===== ====== ===================================================

Satellite beat payload, lane ``l`` at bits ``[35 l + 34 : 35 l]`` of
``sat_in_data``:

====== ========
Bits   Field
====== ========
13:0   ``et``
25:14  ``phi``
34:26  ``eta``
====== ========

Seed beat payload in ``sat_in_data`` (the lane flags are zero):

======== ====================================================
Bits     Field
======== ====================================================
13:0     seed ``et``
25:14    seed ``phi``
34:26    seed ``eta``
37:35    seed ``strip``
41:38    rank
50:42    eta half-window
178:51   road row: distance ``d`` near at ``[58 + 16 d : 51 + 16 d]``,
         far at ``[66 + 16 d : 59 + 16 d]``
279:179  zero
======== ====================================================

Result record ``res_in_data``:

====== ========================================
Bits   Field
====== ========================================
21:0   ``E`` of the winning sign, seed included
53:22  ``W`` of the winning sign, signed
65:54  seed ``phi``
74:66  seed ``eta``
77:75  seed ``strip``
78     sign, 1 when the negative road won
82:79  rank
====== ========================================

A tile's ``sat_out`` equals its ``sat_in`` three cycles earlier, with these
changes: a lane's ``claim`` bit is set where this tile claims it, the seed beat
that the tile takes leaves as an idle beat, and the payload is defined only for
valid lanes of satellite beats and for seed beats (payload registers load only
then, so other lanes and idle beats carry stale data). The tile's result is on
``res_out`` seven cycles after the beat with ``last = 1`` was on ``sat_in``
(``D = 6`` cycles after that beat entered the input port register), the same in
every tile.

Requests that meet
==================

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
Write of event N+1 while event N is read        Different halves: no conflict. The writer takes
                                                a half only after the stream of its previous
                                                event has tagged its last beat.
Same SRAM address read and written in a cycle   Never happens: a half is either written or read.
                                                The SRAM model returns X if it did.
Two words of one beat in one strip              The earlier word in word order is written; each
                                                later one is dropped and sets ``dropped``.
A 33rd cluster in a strip                       Dropped, and sets ``dropped``. Later clusters of
                                                other strips are kept.
End-of-event word and configuration word in     Words ahead of the configuration word, the end
one beat                                        marker among them, are handled at once. The
                                                configuration word waits.
Two end-of-event words in one beat              Outside the interface (Input stream). Every
                                                word is still handled in order, but the last
                                                event closed can wait for two slots and leave
                                                past 180 cycles.
Configuration word during traffic               Waits until every earlier event's pick phase
                                                has ended two cycles ago (when a rank-15 seed
                                                beat would reach the top's output register).
                                                ``cl_ready`` is low from the cycle after a
                                                waiting configuration word becomes the next
                                                word to be handled, so one beat can still be
                                                taken behind it. Later events use the new
                                                value; earlier ones never see it. An event
                                                counts as earlier when its end-of-event word
                                                comes before the configuration word; an event
                                                still open uses the new value.
Two configuration words to one address          Written in stream order; the later one holds.
Configuration word with an unlisted address     Waits like every configuration word, then
                                                changes nothing. Release 1.3's build counts
                                                0x0A as unlisted.
Cluster word of a masked strip (release 1.4)    Taken at the input and handled in its segment
                                                like any cluster word, and opens the event's
                                                half. It is not written, does not count toward
                                                32, is never a seed or a satellite and never
                                                sets ``dropped``.
Mask write inside an event or a beat            Words ahead of the configuration word use the
(release 1.4)                                   old mask. Every word after it, in the same beat
                                                or later and in the same event or a later one,
                                                uses the new one. No cycle is added.
Masked word and another word of its strip in    The earlier word in word order keeps the
one beat (release 1.4)                          strip's place, masked or not. A later unmasked
                                                word is dropped and sets ``dropped``. A later
                                                masked word is dropped and sets nothing.
Equal E_T heads at a pick                       The lower strip wins.
Satellite inside two tiles' roads               The lower rank claims it.
Satellite inside both roads of one tile         Counts in both signs' sums.
``E+ = E-``                                     Positive sign.
``sc_ready`` stall                              Output buffer fills, then pick phases stop, then
                                                the SRAM halves fill, then ``cl_ready`` drops.
                                                No word is lost or reordered.
Reset in mid-traffic                            Every event in flight and every buffered word is
                                                lost. Configuration returns to reset values.
                                                The first beat offered in the cycle after
                                                ``cl_ready`` rises again is taken.
=============================================== ==============================================

Reset
=====

A reset of any length clears all state of the block except the SRAM contents,
in every flop on the same clock edge. The port register samples ``rst_n`` at
every edge. If ``rst_n`` is low at edge ``t``, ``cl_ready`` and ``sc_valid`` are
low after edge ``t + 1``, and every other flop is in reset after edge ``t + 3``.
If ``rst_n`` is high at edge ``t'`` and after, the local reset registers release
after edge ``t' + 2``, every flop runs from edge ``t' + 3``, and ``cl_ready``
is high after edge ``t' + 3``. A beat offered in that first cycle is taken.
``sc_valid`` stays low over the same window.

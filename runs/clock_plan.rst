Clock plan at the top's boundaries
==================================

Release 1.2 left three boundaries of the top to hold repair: the SRAMs'
inputs, the tile pins that the top drives (tile 0's satellite inputs and the
even tiles' scan inputs) and the input ports. Together they held 1,608 of the
top's 2,222 hold buffers (record *Release 1.2*). The slack on both sides of
each boundary, measured on the clean build of release 1.2 before anything
moved, is in record *Clock boundaries*: the SRAM clocks could move about
67 ps earlier at FF before their input setup bound, the input-port registers
about 14 ps and the satellite drivers 7.6 ps later.

This record gives what was tried at each boundary, on the working build,
and what was kept. Counts are hold buffers by ``make hold-census`` classes,
at the clock tree stage (the flow's netlist after the repair that follows the
tree) or at the top's ECO; slacks are the flow's own unless sign-off is
named.

SRAM clocks
-----------

The SRAM model asks its inputs to hold 50 ps after its clock, and in
release 1.2 each SRAM's clock buffer hung level with the leaf buffer nearest
it, so its clock pins arrived 2 to 14 ps after the registers' mean and
nearly every input took a delay cell. The SRAM has to clock ahead of its
drivers by about the hold it asks for, less their clock-to-output.

Each row was one run of the clock tree stage on its own placement: release
1.2's for the first five, the working build's (with the flops kept off SLVT)
for the rest. The mean is that of the top's registers at FF.

============================================ ========= ============================= ============ ==================
SRAM clock taken from                        Placement SRAM pins at FF (mean)        SRAM class   Effect on the tree
============================================ ========= ============================= ============ ==================
level with the nearest leaf (release 1.2)    1.2       230.9 to 239.2 ps (227.9)     547          none
two levels above the nearest leaf            1.2       173.8 to 203.1 ps (232.4)     49           mean 4.5 ps later
buffer at the driver of that net             1.2       198.8 to 266.7 ps (230.3)     not counted  long wire at pins
small tap at that driver, one more level     1.2       187.5 to 220.2 ps (229.1)     187          none
the same, two more levels                    1.2       191.4 to 299.1 ps (229.3)     589          none
nearest driver two levels up                 1.2       169.0 to 203.3 ps (232.0)     0            mean 4 ps later
own branch from the trunk, 3 to 7 buffers    new       224.6 to 269.3 ps (227.7)     not counted  none
one level above the nearest leaf             new       209.7 to 215.3 ps (229.2)     260          mean 1.4 ps later
two levels above the nearest leaf (kept)     new       188.6 to 199.3 ps (241.0)     0 at the ECO mean 13 ps later
============================================ ========= ============================= ============ ==================

The own branch kept the register tree as it was, but its buffers take 30 ps
each at FF with 80 um of wire behind them, so from the root or the trunk the
SRAMs still clocked after the registers. The taps at the far drivers of the
upper nets had the same trouble. Kept: the SRAM's buffer stands beside the
SRAM and hangs two levels above the leaf nearest it
(``TOP_SRAM_CLOCK_LEAD``, ``flow/abelia_sc/post_cts.tcl``, commit ede0058).
Its wire loads the upper net, and on the working build's placement all
eight SRAMs share one such net, so the registers below it clock later and
the top's mean moves 13 ps later at FF. That costs the input ports setup,
since their budget counts from the mean, and the ECO now keeps setup in
hand (below).

Chain drivers into tile 0
-------------------------

The streamer's 300 registers drive tile 0's satellite inputs through their
clock-to-QN and an inverter, about 50 ps at FF. Three ways of making the
35 ps budget without padding were tried.

All rows are runs of the clock tree stage on release 1.2's placement with
the SRAMs two levels up; the last gives the ECO's figures too. The second
row also had the input-port registers moved (below).

======================================================= ============ =========== ===========
Change                                                  Driven pins  Functional  Top, total
======================================================= ============ =========== ===========
none, 35 ps from the top's mean (release 1.2)           320          151         1,635
drivers two buffers behind their leaf                   228          304         1,304
10 ps lead of the tiles and 8 ps uncertainty taken off  274          82          1,084
the same, drivers one buffer behind their leaf          108          256         1,105
the same with a lead of 19 ps                           194          76          989
from the receiving tile's clock (kept)                  114, ECO 14  70, ECO 2   926
======================================================= ============ =========== ===========

Clocking the drivers later moves the hold problem one stage back: their
own inputs come from the streamer's lane registers through a multiplexer,
on the normal tree, and those paths took the buffers instead. The budget
itself counted from the top's mean, which lies 10.5 ps (FF) to 13.8 ps (SS)
after the tiles' mean, through a register whose late arrival carries the
derate over the whole top tree. The constraints now count it from the
receiving tile's own clock pin plus the tile's mean insertion at that corner,
less the 8 ps of hold uncertainty that the tile's own check adds again, as
for the tile's chain outputs (commit 9832d8f). Flat timing checks every chain
input against its own tile's mean.

Input ports
-----------

The input-port registers were moved one level up the tree, on a copy of
their leaf buffer hung beside the buffer that drives the leaf. Most of them
sit behind clock gates (ICGx1), whose output then drove eight more buffers:
the gate's delay rose from 15 to 50 ps, the moved registers clocked no
earlier, and the top's mean moved 5.6 ps later. The input class went from
257 to 439 at the tree stage. The move was dropped, and the input ports keep
their buffers behind the 0 ps minimum that the chip is promised.

Hold buffers that were not needed
---------------------------------

The repair after the tree pads ends that miss hold at that moment, and the
sizing and wires that follow leave some of those buffers with more hold in
hand than their own delay. The ECO now takes out each hold buffer whose hold
slack, less its own delay, stays at 5 ps or more, one at a time, and routes
its nets again (commit f673c58): 237 went on the first build it ran on and
188 on the working build. On the first build the ECO's own repair added 177
buffers with this step and without it, at ends that miss on the routed
wires.

The ECO's setup repair now keeps 10 ps in hand: on the first build with the
SRAM clock moved, the ECO saw +6.3 ps and the flow's final extraction
-9.7 ps, on an input path from ``cl_data`` into ``u_cluster_input.cl_ready``.

Working build
-------------

Tile of commit e374528 (record *Tile chain outputs*), top of commit f673c58,
all stages from synthesis:

====================================== ================ ================
Figure                                 Release 1.2      Working build
====================================== ================ ================
Top hold buffers                       2,222            743
  into SRAM pins                       658              0
  into tile pins                       500              14
  other input ports                    450              426
  scan hop                             410              219
  from tile pins                       53               82
  functional                           151              2
Top registers at FF (flow)             202.1 to 226.5   201.2 to 243.4
Top registers at SS (flow)             326.3 to 367.1   308.2 to 383.4
SRAM clock pins at FF (flow)           219.2 to 231.3   176.6 to 186.9
Setup at SS, sign-off                  +23.5 ps         +17.3 ps
Hold at FF, sign-off                   +7.2 ps          +5.1 ps
====================================== ================ ================

Sign-off figures of the working build come from ``signoff run
signoff/abelia_sc.toml --only slack,clocks,electrical,sdc``. Flat timing of
that build failed hold at FF by 0.5 ps at the cluster inputs: with the
SRAMs' wire on an upper net the top's mean lies 17 ps after the whole
block's at FF, and the ECO had repaired the inputs 15 ps early. At 20 ps
(commit 9a219cc) the inputs took 35 more buffers, 782 in the top, and flat
timing passed with +3.6 ps. The release figures are in record *Release 1.3*.

First synthesis and the planned size
====================================

The first synthesis of both levels at SS, with the tile as a cell at the top,
came out well under the plan's counts:

============ ================= ========================= ==================
Level        Planned cells     Synthesized cells          Registers
============ ================= ========================= ==================
road_tile    about 23,000      10,502 (commit 3e98920)    1,984
abelia_sc    about 17,000      21,252 (commit 3fbc966)    9,164
============ ================= ========================= ==================

The tile is half its planned size because the chain carries only the 35 bits
of each lane that a tile reads (E_T, phi and eta; the strip is the lane
number), not the whole 64-bit cluster word, and because one 14 x 9 multiplier
per lane serves both signs. ``LANES`` stays 8, since the latency table needs
it, and nothing was padded. The floorplan was sized from the real area: a core
of 33.21 x 84.78 um at 58% for the 1,630 um2 of the scan netlist, in place of
the planned 44 x 111 um. The top's die shrank with it, from about 480 x 240 um
to 443.0 x 186.3 um.

The top is above its planned 17,000 because every data register has a
synchronous reset and the output buffer alone holds 47 x 64 flops; the plan
expected about 19,000 for the same reasons.

At RTL freeze the specification's planned size of the tile was corrected from
this synthesis: about 10,500 cells, with a limit of 21,000 cells (twice it),
which the size check allows up to 31,500 synthesized cells. The top's limit
stays at 34,000 cells. Both levels are well inside them.

Later RTL changes moved the tile to 10,177 cells and 1,973 registers (commit
342cb6f): two equal first-beat registers became one, and the product lost a
bit that no 14 x 9 product uses.

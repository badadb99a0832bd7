Top placement: the west column and the east margin
==================================================

The first top floorplans decided two widths. With the west column 60 um wide,
the placer spilled the top's 5,150 um2 of logic into the channels between
tiles, and setup at SS fell to -450 ps on paths that crossed the tile rows.
Widening the column to 80 um brought the cells to about half density there.
Blocking the 14 um east margin as well pushed the buffers of the tile 7 to
tile 8 hop into the west column, and the hop missed by 650 ps, so the margin
stays open while the channels between tiles carry soft blockages.

Eight SRAMs stacked need 224 um against a core 182 um high, so they stand in
two stacks of four, both mirrored so that their pins face the logic.

================================ ================ ==================
Run (placed, ideal clock, SS)    worst setup      total negative
================================ ================ ==================
column 60 um                     -450 ps          not kept
column 80 um, east margin shut   -650 ps (hop)    not kept
column 80 um, margin open        +48.8 ps         0
================================ ================ ==================

The last row is the committed floorplan (commit 847d44c). Over four placement
draws its slack lay between +49 and +70 ps. Hold at FF was at least +8.7 ps,
on the SRAM inputs, and a trial global route had no overflow, its fullest spot
at 97% by tile 7's north-east corner where the hop turns. These figures rest
on the tile's views from placement, with an ideal clock inside the tile, so
they are estimates.

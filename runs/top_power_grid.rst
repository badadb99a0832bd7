Top power grid and bumps
========================

The first sign-off trial of the routed top fed its M9 straps at bumps 40 um
apart and read a static drop far over the top's 1.7%::

   Net              : VDD
   Total power      : 8.25e-02 W
   Worstcase IR drop: 7.16e-02 V
   Percentage drop  : 10.23 %

VSS read 14.9%. The drop sat on the SRAM stacks. Sign-off counts each SRAM
at 9.2 mW, the 6.2 mW that the SRAM's Liberty gives for its two free-running
clocks plus the 3 mW of ``macro_mw``, so the two stacks draw about 74 mW in
less than 0.004 mm2. The tiles counted nothing in that trial, because their
own run had not passed yet.

We then rebuilt only the grid of that layout for each trial and ran the same
drop analysis, with each tile at 2.7 mW, its own run's power. Fed on every
M9 strap, the grid below M9 dropped 0.37%, so the loss lay in spreading the
current over M8 and M9 from the bumps. The kit's rules allow 2 um at most on
both layers.

=============================================== ========= ======== ========
Grid and bumps                                  pitch     VDD      VSS
=============================================== ========= ======== ========
M8 1.2/9.6 um, M9 1.6/38.4 um (first)           40 um     7.9%     not run
M8 and M9 2.0/6.0 um                            40 um     3.8%     not run
 + SRAM straps at the widest and closest        40 um     2.8%     not run
 + bumps lined up with the SRAM column          32 um     1.73%    not run
 + 16 um pads on every strap they cover         32 um     1.58%    1.91%
 + 20 um pads                                   30 um     1.31%    1.48%
M8 back to 2.0/9.6 um, array centred on die     30 um     1.79%    2.21%
M8 1.2/9.6 um, array centred on die             30 um     2.24%    2.73%
=============================================== ========= ======== ========

The committed grid has M8 and M9 pairs every 6 um at 2 um width, SRAM straps
on M5 (0.216 um every 1.08 um), M6 and M7 (0.544 um every 2.4 and 2.0 um),
and stacks from M5 to M8 of two rows of cuts. The first routing with full
stacks overflowed on M6, since each 2 um M8 strap then blocked M6 under its
whole width, and the SRAM grid's M7 met the core grid's vias at the top of the
east stack (16 cut shorts and spacings on V7). Two rows of cuts and a 0.5 um
halo around the SRAM grid cleared both, and the drop stayed at 1.30% (VDD) and
1.47% (VSS) in the trial, with the array centred on the die.

The sources (``make top-bumps``, ``flow/abelia_sc/bumps.tcl``) are a square
array of bumps at 30 um, VDD and VSS in a checkerboard, with a column down the
channel between the SRAM stacks and a row across the lowest SRAMs. Each 20 um
pad feeds the M9 straps of its rail under it, three points each. At 40 um the
same grid gives 2.2% to 2.8%, over the limit. A 30 um pitch lies at the fine
end of copper micro-bumps, which assumes the chip's bump map has a power bump
at every site over this block.

Not checked: current density, which the kit does not bound, and the drop with
the tiles' power spread as in their own layouts (here each tile's power is
spread as sign-off does it).

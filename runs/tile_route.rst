Road tile routing and sign-off
==============================

The tile routes on M2 to M5 with the flow's settings (clock on M4 and M5). The
first global routes overflowed on 739 gcell edges, and the router's extra
iterations cleared them, so no setting was changed. Detailed routing ended
with no violation in 5 s, and the whole flow from synthesis to GDS takes
under three minutes on 8 threads::

   [INFO GRT-9038] Overflow of the first routes: 1234 tracks on 739 gcell edges, 78 edges short of tracks.
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (4.6, 33.1) (6.8, 35.3) um: 104% of what detailed routing can fill; 0.4% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

Global-route repair added 93 hold buffers. Fill cells, decaps included, are
placed after routing and the checker found no marker near them.

The ECO step (``make tile-eco``) found setup and hold met on the extracted
tile and kept it unchanged. With repair forced on the same database, it
rerouted 398 nets back to zero violations in about two minutes, so the step
works, but that database was not signed off.

Road tile scan port buffers
===========================

The scan chains are stitched after global placement, after the flow has
buffered the ports, so ``scan_in`` drove the first flop's SI directly and each
``scan_out`` was driven by the last flop's QN::

   [INFO RSZ-9982] 4 output port(s) have no buffer and no limit of slew; the slowest is scan_out[0] at 206.561.

The stitch script now puts a BUFx2 on each scan input and output, placed just
inside the core below its pin and legalized with the rest.

The first sign-off with these buffers failed its parasitics check::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 8 of 13459 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0], scan_out[1], scan_out[2], scan_out[3], _00950_ and 3 more

The four output buffers were named after their ports (``scan_out[0]_buffer``).
Extraction read the brackets as a bus bit, so the eight nets on their pins went
unannotated while routing and LVS passed. Naming them ``scan_out_0_buffer`` and
so on cured it.

================ ===================== =====================
Check            bracketed names       plain names
================ ===================== =====================
parasitics       0 of 3                3 of 3
electrical       13 of 13              13 of 13
routing, lvs     pass                  pass
================ ===================== =====================

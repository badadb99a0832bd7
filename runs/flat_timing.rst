Flat timing across the hierarchy
================================

``scripts/flat_timing.tcl`` links the top's final netlist with sixteen copies
of the tile's, with the parasitics of both levels, and times the whole block
from the top's constraints in functional mode, one corner a session. The
top's netlist and parasitics come from sign-off's export of the layout that
it judged, the tile's from the tile's sign-off export. All figures are in ps.

Before the top's ECO
--------------------

The first runs of the script read both corners in one session and judged the
loop, insertion, skew and hop figures per tile, which all passed. Their
summary line also printed the worst slack over the whole block, unjudged,
and at FF it read -4.6 ps of hold. The script was then changed in two ways:
it loads one corner a session, as sign-off does (with both loaded, the timer
links every cell to the slow library and warned that 28 XOR and XNOR arcs of
the fast library match none of the slow cell's), and it judges the whole
block's worst setup and hold at each corner. Run on the top's layout from flow 5058af2
before the ECO, at FF, it fails::

   clock at FF: 40732 flops, insertion 199.3 to 234.0 ps, skew 34.7 ps; worst setup 218.2 ps, worst hold -4.4 ps
   worst hold ends at FF:
         -4.4 ps  u_cluster_input.spare_beat[36]$_SDFF_PP0_/D from cl_data[36]
         -4.3 ps  u_cluster_input.spare_beat[99]$_SDFF_PP0_/D from cl_data[99]
         -4.1 ps  u_cluster_input.spare_beat[90]$_SDFF_PP0_/D from cl_data[90]
         -3.9 ps  u_cluster_input.head_beat[76]$_SDFF_PP0_/D from cl_data[76]
         -3.5 ps  u_cluster_input.head_beat[163]$_SDFF_PP0_/D from cl_data[163]
   FAIL hold at FF: -4.4 ps
   FLAT TIMING FAIL (1 items)

The same path has +6.1 ps in the top's sign-off. The cause is the reference
of the port budgets: the constraints count the inputs' minimum delay of 0 ps
from the mean clock arrival at the registers that the timer sees. At the top
those are the top's 9,164 flops, whose mean at FF is about 218 ps (top clock
report); flat, the tiles' 31,568 flops join them, whose clock arrives at 199
to 212 ps, and the mean falls. Every register-to-register path kept its
slack (the worst, inside the tiles, is +6.5 ps flat and alone). The top's ECO
stage (``top_eco.rst``) therefore repairs the inputs' hold against a mean
15 ps earlier than the top's own.

After the top's ECO
-------------------

On the layout that the top's full sign-off judged (ECO stage of
``flow/abelia_sc/eco.tcl``), ``make checks`` runs both corners, and every
item passes::

   Instance   loop SS  clock SS      hop setup SS  hop hold SS   loop FF  clock FF      hop setup FF  hop hold FF
   u_tile_00     43.0  323.6-341.3          475.3        147.7     399.2  199.8-211.7          677.4         60.2
   u_tile_01     43.0  323.6-341.3          487.8        143.6     399.2  199.8-211.7          681.5         57.6
   u_tile_02     43.0  323.6-341.3          473.0        147.9     399.2  199.8-211.7          676.2         60.4
   u_tile_03     43.0  323.4-341.1          483.1        137.5     399.2  199.6-211.5          678.2         53.6
   u_tile_04     43.0  324.1-341.8          474.0        147.7     399.2  200.0-211.9          676.7         60.3
   u_tile_05     43.0  324.1-341.8          487.1        144.3     399.2  199.9-211.8          681.0         58.1
   u_tile_06     43.0  323.4-341.1          475.7        147.8     399.2  199.4-211.4          677.5         60.3
   u_tile_07     43.0  323.3-341.0          195.8        156.8     399.2  199.3-211.3          542.7         62.4
   u_tile_08     43.0  323.3-341.0          477.8        147.6     399.2  199.3-211.3          678.5         60.1
   u_tile_09     43.0  323.4-341.1          488.4        143.0     399.2  199.4-211.4          681.9         57.1
   u_tile_10     43.0  324.1-341.8          473.7        147.6     399.2  199.9-211.8          676.6         60.1
   u_tile_11     43.0  324.1-341.8          481.6        139.0     399.2  200.0-211.9          677.4         54.4
   u_tile_12     43.0  323.4-341.1          468.6        147.4     399.2  199.6-211.5          674.8         60.0
   u_tile_13     43.0  323.6-341.3          487.7        143.7     399.2  199.8-211.7          681.4         57.7
   u_tile_14     43.0  323.6-341.3          469.0        147.6     399.2  199.8-211.7          674.7         60.2
   u_tile_15     43.0  323.6-341.3              -            -     399.2  199.8-211.7              -            -

   PASS parasitics at slow: 717 drivers of 224648 cells without parasitics
   PASS registers: 1973 flops and 108 accumulator registers in every tile, 40732 flops in all
   clock at SS: 40732 flops, insertion 323.3 to 371.2 ps, skew 47.8 ps; worst setup 20.5 ps, worst hold 21.0 ps
   PASS setup at SS: 20.5 ps
   PASS hold at SS: 21.0 ps
   FLAT TIMING PASS

   PASS parasitics at fast: 717 drivers of 224648 cells without parasitics
   clock at FF: 40732 flops, insertion 199.3 to 234.0 ps, skew 34.6 ps; worst setup 219.7 ps, worst hold 5.3 ps
   worst hold ends at FF:
          5.3 ps  u_cluster_input.spare_beat[31]$_SDFF_PP0_/D from cl_data[31]
          6.5 ps  u_tile_01/u_result.res_out_data[81]$_SDFF_PP0_/SI from u_tile_01/g_lane[4].u_lane.test_offset[3]$_SDFF_PP0_/QN
   PASS setup at FF: 219.7 ps
   PASS hold at FF: 5.3 ps
   FLAT TIMING PASS

The two corners' tables are printed by two runs and set side by side here.
The loop and insertion figures are alike in every tile because the tiles
share one layout and the tree lands their clock pins within 1 ps of each
other. The hop from tile 7 to tile 8 runs through the east margin and has the
least setup slack. Each run took about 10 minutes and 5 GB.

Nets at the tile pins
---------------------

Both corners above passed with ``717 drivers of 224648 cells without
parasitics``, inside an allowance of 1% of the cells. Listed with
``report_parasitic_annotation -report_unannotated``, the 717 turned out to be
drivers of nothing:

===== ===================================================================
Count Kind
===== ===================================================================
96    unused input ports, ``cl_data`` bits 40 to 63 of each word
81    full-adder carry outputs (``FAx1/CON``) left open, 17 in the top and
      4 in each tile
232   SRAM read data left open, 29 bits of each of the eight SRAMs
308   chain outputs of ``u_tile_15``, open at the top
===== ===================================================================

The same report has a second list, which the old check never read:
``Found 6879 partially unannotated drivers``. These were all the nets at the
tile pins, each driver followed by the load that its parasitics lacked::

   u_tile_00/output399/Y
    u_tile_01/input5/A

A net that crosses a tile boundary is one net in the flat design, and the
timer looks up its parasitics under the top's part. That section ended at
the tile pin, while the tile's wires from the port to its buffer stayed in a
section under the instance, which the timer never read. The driver or load
inside the tile was therefore not a node of the network, and the timer took
the net as having no wire at all. ``report_net _15076_`` (``u_tile_00`` to
``u_tile_01``, ``res_out_data[0]``) gave a wire capacitance of 0.0000 fF.

``flat_spef.py`` now writes each net at a tile pin as one section: the
top's wires and the tile's port net, joined at the pin node that both files
name. It joins all 795 port nets of each instance but the last, whose 308
chain outputs reach no top net. The same net then reads 1.3392 fF of wire,
and the second list is empty.

The 1% allowance is gone. The script now fails on an unannotated driver that
drives something (tie cells apart), on any partly annotated driver, on a
timed path along a wire without parasitics, and on a net at a tile pin whose
driver lacks complete parasitics. The open carry outputs lie inside timed
paths, because the adder's ``SN`` arcs start at ``CON``, but they have no
wire and a load of 0 fF, so they are counted and pass. In the clean sign-off
run (commit 9c689e3, run record *Clean sign-off run*), both corners pass::

   unannotated drivers at SS, by kind:
         96  unused input ports: cl_data
         81  open outputs: FAx1/CON
        232  open outputs: fakeregfile_64x64/rdata_out
        308  tile outputs open at the top: u_tile_15
   PASS unannotated drivers at SS: 717 without parasitics, 0 of no accepted kind
   PASS partly annotated drivers at SS: 0 drivers whose parasitics miss loads
   PASS unannotated wires off timed paths at SS: 0 timed paths along them; 81 open outputs inside timed paths (...)
   PASS tile pin nets at SS: 6879 nets, 5519 from tile to tile and 1360 between a tile and the top, 0 without parasitics; 308 tile pins open at the top

To see the check fail, the section of one hop net (``_14087_``,
``u_tile_03`` to ``u_tile_04``, ``sat_out_data[100]``) was deleted from the
clean sign-off run's joined SPEF at SS (``slow.spef``), and the file was
given to the script through ``FLAT_SPEF``, with ``FLAT_DIR`` a scratch
folder. Three items fail and the run exits with 1::

   FAIL unannotated drivers at SS: 718 without parasitics, 1 of no accepted kind (u_tile_03/output492/Y)
   FAIL unannotated wires off timed paths at SS: 2 timed paths along them (u_tile_03/g_lane[2].u_lane.sat_out_data[30]$_SDFF_PP0_/QN to u_tile_04/g_lane[2].u_lane.in_data[30]$_SDFF_PP0_/D (165.9 ps), ...)
   FAIL tile pin nets at SS: 6879 nets, 5519 from tile to tile and 1360 between a tile and the top, 1 without parasitics (_14087_); 308 tile pins open at the top
   FLAT TIMING FAIL (3 items)

With the wires at the tile pins counted, the figures move as follows (ps;
before: the earlier script of de7b059 on the separate runs' exports; after:
the clean sign-off run, whose sign-off figures equal the separate runs'):

================================ ============= ============= ============= =============
Figure                           SS before     SS after      FF before     FF after
================================ ============= ============= ============= =============
loop slack, every tile           +43.0         +43.0         +399.2        +399.2
insertion, tile flops            323.3-341.8   325.3-344.0   199.3-211.9   200.9-213.6
insertion, all flops             323.3-371.2   323.5-371.2   199.3-234.0   200.9-234.0
skew                             47.8          47.7          34.6          33.1
worst hop setup (``u_tile_07``)  +195.8        +169.4        +542.7        +528.2
worst hop hold (``u_tile_03``)   +137.5        +143.5        +53.6         +56.5
worst setup                      +20.5         +20.5         +219.7        +215.3
worst hold                       +21.0         +21.0         +5.3          +5.7
================================ ============= ============= ============= =============

The tiles' clock insertion grows by 1.5 to 2 ps, the tile's clock wire from
its pin to the first buffer. At SS every hop loses 8 to 26 ps of setup and
gains 6 to 21 ps of hold, the most on the long hop from tile 7 to tile 8.
The worst setup at FF is still the path from ``scan_in[17]`` through the
top's buffers into the chain of ``u_tile_08``. Its last net now carries the
tile's wire too, and the tile's scan input buffer takes 22.5 ps instead of
18.8. The worst hold at FF is still ``cl_data[31]`` into
``u_cluster_input.spare_beat[31]``.

Each corner took about 10.5 minutes in the clean sign-off run, the join
about 1.5 minutes of that. The per-instance figures of each corner are also
written to ``instances_SS.csv`` and ``instances_FF.csv`` in the work folder,
every row ``pass``; ``make views`` hands both off.

Release 1.1
-----------

The tile's chain inputs now have a minimum input budget of 35 ps (run record
*Release 1.1*), so the script also reports, for each instance, the worst hold
through its chain inputs and their earliest arrival after the instance's mean
early clock, which must reach that budget. On the clean run at commit
be5cb49, at FF (ps)::

   Instance   loop FF  clock FF      hop setup  hop hold  input hold  input lead  earliest chain input
   u_tile_00    400.0  202.6-214.2      684.5      40.5        32.5        44.9  u_tile_00/sat_in_valid[5] from _28582_
   u_tile_01    400.0  202.7-214.3      701.0      37.7        40.5        52.7  u_tile_01/sat_in_data[270] from u_tile_00
   u_tile_02    400.0  203.0-214.6      690.2      40.7        37.7        52.4  u_tile_02/sat_in_data[270] from u_tile_01
   u_tile_03    400.0  202.9-214.5      696.0      36.1        40.7        52.8  u_tile_03/sat_in_data[270] from u_tile_02
   u_tile_04    400.0  201.3-212.9      680.5      40.7        36.1        54.3  u_tile_04/sat_in_data[270] from u_tile_03
   u_tile_05    400.0  201.2-212.8      701.0      38.5        40.7        52.8  u_tile_05/sat_in_data[270] from u_tile_04
   u_tile_06    400.0  200.9-212.5      689.8      40.7        38.5        53.1  u_tile_06/sat_in_data[270] from u_tile_05
   u_tile_07    400.0  200.8-212.4      549.4      52.7        40.7        52.8  u_tile_07/sat_in_data[270] from u_tile_06
   u_tile_08    400.0  200.9-212.5      688.6      40.7        52.7        55.5  u_tile_08/sat_in_data[279] from u_tile_07
   u_tile_09    400.0  200.9-212.5      701.5      37.8        40.7        52.8  u_tile_09/sat_in_data[270] from u_tile_08
   u_tile_10    400.0  201.3-212.9      673.9      40.7        37.8        52.5  u_tile_10/sat_in_data[270] from u_tile_09
   u_tile_11    400.0  201.3-212.9      699.2      32.8        40.7        52.8  u_tile_11/sat_in_data[270] from u_tile_10
   u_tile_12    400.0  203.0-214.6      681.3      40.6        32.8        51.2  u_tile_12/sat_in_data[270] from u_tile_11
   u_tile_13    400.0  203.1-214.7      700.7      38.5        40.6        52.7  u_tile_13/sat_in_data[270] from u_tile_12
   u_tile_14    400.0  202.7-214.3      682.2      40.9        38.5        51.5  u_tile_14/scan_in[1] from max_length7110
   u_tile_15    400.0  202.6-214.2          -         -        40.9        52.9  u_tile_15/sat_in_data[270] from u_tile_14

``u_tile_15`` has no next tile. The earliest inputs of ``u_tile_00`` and of
the even tiles' ``scan_in`` come from the top. At SS every item passes too,
with the loop at +37.8 ps in every instance and every chain input at least
84.1 ps after the mean.

Clock moves at the top's hold-buffer boundaries
===============================================

The top of release 1.2 carries 2,222 hold buffers, and three classes hold
1,608 of them (release 1.2 record, section Results): 658 into the strip
SRAMs' pins, 500 into the tile chain inputs that the top drives, and 450
behind the input ports. In each class the buffers make up for a clock that
arrives late at the capturing side or early at the launching side. We intend
to move those clocks instead, with the SRAM clock pins earlier, the
satellite streamer's output registers later and the registers behind the
input ports earlier. A clock moved for hold costs setup on its other side,
so before anything is moved we measured setup and hold on both sides of each
boundary at SS and FF.

The figures come from ``scripts/boundary_slack.tcl`` at commit b5ed487, run
on the release 1.2 clean build, which holds sign-off's exports of the clean
``make signoff`` at commit 4334c57. The top is timed from its final netlist
and parasitics with the tile's Liberty views and the SRAM's typical-only
view, in functional mode with propagated clocks. Every slack already
contains the 27 ps setup and 8 ps hold uncertainty. Clock arrivals are taken
midway between the early and late arrival, as the port budgets take them.
All figures are in ps. The release 1.3 columns come from the same script on
the release 1.3 build, the clean ``make signoff`` at commit 9a219cc, run with
``make boundary-slack``.

Strip SRAMs
-----------

Each SRAM takes its write data, addresses and enables from the top's
registers and returns its read data to them, and its own clock pin
(``wclk`` and ``rclk`` share one net) sits between both sets of paths. Of
the 1,144 SRAM input pins 392 are timed. The write mask and the unused data
bits are tied to constants.

=================================== ======= ============== ============== ============== ==============
Side                                Check   1.2 SS         1.2 FF         1.3 SS         1.3 FF
=================================== ======= ============== ============== ============== ==============
into the SRAM inputs (392 ends)     setup   +107.5         +422.0         +73.2          +396.6
into the SRAM inputs                hold    +91.9          +10.2          +78.3          +8.5
read data into registers (840 ends) setup   +305.2         +414.2         +407.3         +465.3
read data into registers            hold    +172.2         +181.5         +100.0         +139.8
SRAM clock pins (8)                 arrival 352.0 to 371.0 217.8 to 229.5 274.4 to 284.7 175.4 to 186.0
registers driving the inputs (432)  arrival 333.5 to 362.6 207.5 to 224.4 350.1 to 372.2 215.4 to 237.2
registers driving the inputs        mean    347.1          214.6          360.3          223.7
registers capturing read data (840) arrival 327.7 to 359.2 205.7 to 220.0 353.6 to 366.1 215.7 to 224.9
registers capturing read data       mean    346.8          214.2          360.9          221.0
=================================== ======= ============== ============== ============== ==============

In release 1.3 each SRAM's clock buffer hangs two levels of the register
tree above the leaf nearest it, so the 1.3 columns time the moved clocks.

In release 1.2 the worst input setup at SS runs from
``u_event_control.slot_cycle[1]`` to ``u_strip_ram_5`` ``ren_in``, and the
worst input hold at FF from ``u_strip_writer.g_strip[3].write_data[2]`` to
``u_strip_ram_3`` ``wdata_in[2]``. The worst read hold ends at
``u_satellite_streamer.lane_data[279]``. At FF the SRAM clocks arrive 10.6
ps after the mean of the registers that drive them, which is the skew that
the 658 buffers make up for, together with the 50 ps hold time of the SRAM's
model.

Each SRAM has its own clock branch, so each can move by its own amount:

============= ======== ======== ============== ============= ============ ============
Instance      Clock SS Clock FF Input setup SS Input hold FF Read hold SS Read hold FF
============= ======== ======== ============== ============= ============ ============
u_strip_ram_0 371.0    229.5    +129.7         +12.1         +207.5       +198.3
u_strip_ram_1 367.4    228.6    +155.8         +12.9         +196.0       +193.2
u_strip_ram_2 366.4    226.0    +120.6         +16.5         +196.7       +194.6
u_strip_ram_3 354.7    220.6    +143.0         +10.2         +179.7       +190.5
u_strip_ram_4 370.1    228.6    +138.5         +13.3         +195.8       +191.5
u_strip_ram_5 364.6    225.6    +107.5         +13.5         +200.3       +198.6
u_strip_ram_6 365.3    225.0    +128.1         +15.5         +191.2       +190.6
u_strip_ram_7 352.0    217.8    +116.3         +14.1         +172.2       +181.5
============= ======== ======== ============== ============= ============ ============

Input ports
-----------

The data inputs are every input but ``clk``, ``scan_en`` and ``scan_in*``
(``cl_data``, ``cl_valid``, ``sc_ready`` and ``rst_n``). They reach 410
registers first. Moving those registers earlier costs the setup of every
path into them, from the ports and from other registers, and the hold of
their onward paths. Paths from one of them to another keep their slack and
are left out.

=========================================== ======= ============== ============== ============== ==============
Side                                        Check   1.2 SS         1.2 FF         1.3 SS         1.3 FF
=========================================== ======= ============== ============== ============== ==============
ports into their first registers (412 ends) setup   +22.6          +177.7         +16.3          +170.6
ports into their first registers            hold    +43.3          +15.3          +46.1          +20.2
other registers into them (447 ends)        setup   +113.1         +434.0         +158.4         +434.3
their onward paths (2,437 ends)             setup   +41.7          +285.3         +87.4          +305.4
their onward paths                          hold    +46.5          +14.3          +36.9          +7.5
onward paths without scan inputs (2,401)    hold    +72.4          +34.2          +60.1          +22.5
registers behind the ports (410)            arrival 339.5 to 356.3 213.9 to 221.3 349.7 to 368.1 217.7 to 236.4
registers behind the ports                  mean    347.6          216.6          360.1          224.7
every top register (9,164)                  mean    346.1          215.0          364.7          228.4
=========================================== ======= ============== ============== ============== ==============

The counts in the labels are release 1.2's. Release 1.3 has 433 ends from
other registers, 2,423 onward ends and 2,400 without scan inputs.

In release 1.2 the worst port setup at SS comes from ``sc_ready`` into the
output register ``u_output_buffer.sc_data[56]``. The worst onward hold at FF
is a scan hop, from ``u_cluster_input.head_beat[81]`` into the scan input of
a strip writer head bank entry. Without scan inputs the worst onward hold is
``u_reset_pipe.rst_port_n`` into ``u_output_buffer.tree_n``. Note that the
+15.3 ps port hold at FF is not spare: the ECO repairs the inputs' hold with
their minimum delay taken 15 ps early, because the mean clock arrival over
the whole block (tiles included) lies earlier than the top's own.

Each bus reaches its own registers, which could be moved apart (FF figures
except the setup):

======== ========= ============== ============= ============== ============== ==============
Bus      Registers Input setup SS Input hold FF Onward hold FF Without SI, FF Clock FF
======== ========= ============== ============= ============== ============== ==============
cl_data  324       +27.7          +15.3         +14.3          +46.2          215.1 to 217.1
cl_valid 6         +28.3          +21.4         +21.0          +65.2          215.8 to 216.5
rst_n    1         +141.4         +20.0         +30.3          +34.2          219.5
sc_ready 83        +22.6          +18.5         +16.0          +61.9          213.9 to 221.3
======== ========= ============== ============= ============== ============== ==============

Chain drivers
-------------

The top drives the tile chain inputs that no tile output reaches. The
script finds 308 ``sat_in_*`` pins on ``u_tile_00`` (300 of them timed) and
the 32 ``scan_in*`` pins of the eight even tiles. The satellite inputs come
from 300 streamer registers, the drivers, whose clocks would move later. The
top's constraints hold these pins to the tile's 35 ps chain-input minimum
after the mean clock arrival.

============================================== ======= ============== ============== ============== ==============
Side                                           Check   1.2 SS         1.2 FF         1.3 SS         1.3 FF
============================================== ======= ============== ============== ============== ==============
drivers into u_tile_00 sat_in_* (300 ends)     setup   +120.6         +258.6         +132.8         +254.0
drivers into u_tile_00 sat_in_*                hold    +108.1         +30.7          +60.2          +14.1
scan ports into even tiles' scan_in* (32 ends) setup   not timed      not timed      not timed      not timed
scan ports into even tiles' scan_in*           hold    +147.9         +50.6          +95.8          +36.4
into the drivers' D (300 ends)                 setup   +123.9         +432.5         +221.8         +472.0
into the drivers' D                            hold    +56.4          +20.8          +40.2          +14.0
into the drivers' SI (13 ends)                 setup   +529.8         +656.7         +577.1         +679.8
into the drivers' SI                           hold    +39.9          +7.6           +35.9          +8.2
drivers to every other end (313 ends)          setup   +120.6         +258.6         +132.8         +254.0
drivers to every other end                     hold    +29.9          +7.2           +24.6          +6.4
drivers (300)                                  arrival 330.8 to 347.9 209.0 to 216.1 347.3 to 369.1 212.4 to 227.9
drivers                                        mean    346.1          214.9          364.7          223.8
u_tile_00 clock pin                            arrival 167.5          107.7          167.0          107.2
u_tile_00 flops, flat timing                   arrival 327.9 to 339.6 201.7 to 209.5 not taken      not taken
============================================== ======= ============== ============== ============== ==============

In release 1.3 the budget on the driven tile pins counts from the receiving
tile's clock pin plus that tile's own mean insertion, where it counted from
the top's mean, so the hold into ``sat_in_*`` and ``scan_in*`` does not
compare one for one with release 1.2. Release 1.3 has 9 SI ends and 309
other ends, and its flat timing insertion was not taken into this record.

The last row is flat timing's insertion range for ``u_tile_00`` from the
same build (release 1.2 record, section Per instance), since the top sees
only the tile's clock pin. In release 1.2 the worst D hold runs from
``u_satellite_streamer.seed_beat`` to ``sat_kind[0]``, and the worst SI hold
from the road table (``u_config_regs.g_road[58].entry[8]``) to the scan input
of ``sat_data[179]``. The drivers' other 13 endpoints are scan inputs, and
the worst of them (+7.2 ps at FF, into the road table) equals the top's
worst hold in sign-off. The scan ports' paths into the even tiles run from
a port to a pin, whose budgets both count from the mean clock, so none of
the three moves changes them. Their setup is left out in functional mode.

What the slacks allow
---------------------

Each move costs the slacks in the table below one for one. A move made in
the clock tree scales with the insertion delay, which is 0.62 times as long
at FF as at SS (215.0 against 346.1 for the top's registers), so a bound at
SS is about 0.62 times as large at FF. The last column gives the bound as a
move at FF, where the hold buffers are needed:

============================================ ==================== ==================== ===========
Move                                         Bound at SS          Bound at FF          At FF
============================================ ==================== ==================== ===========
SRAM clocks earlier                          107.5, input setup   181.5, read hold     about 67
input-port registers earlier                 22.6, sc_ready setup 14.3, scan hop hold  about 14
cl_data registers earlier, scan hops mended  27.7, input setup    46.2, onward hold    about 17
satellite drivers later                      39.9, scan hop hold  7.6, scan hop hold   7.6
satellite drivers later, scan hops mended    56.4, D hold         20.8, D hold         20.8
============================================ ==================== ==================== ===========

The SRAMs have by far the most room. For example, moving every SRAM clock
80 ps earlier at SS (about 50 ps at FF) leaves input setup at SS at about
+27 ps and read hold at FF at about +131 ps, while each input path gains
50 ps of hold at FF. ``u_strip_ram_5`` binds. The other SRAMs allow 9 to 48
ps more at SS, as the table of instances shows.

The input ports have little room. About 14 ps at FF is the most, bound on
one side by the setup from ``sc_ready`` at SS and on the other by scan hops
out of the cluster input registers. If the scan hops are mended with a
buffer on each hop, moving the ``cl_data`` registers alone allows about
17 ps before their own input setup at SS binds. Moving 410 of 9,164
registers also shifts the mean clock arrival, and every port budget with
it, by about 0.045 ps for each ps moved.

The satellite drivers are bound by hold inside the streamer. Their input
hold at FF allows 20.8 ps once the 13 scan hops into them are mended, and
7.6 ps before. The tile side is far from binding (setup +120.6 at SS). Note
that the satellite inputs already have +30.7 ps of hold at FF.

Commands
--------

The script ran in a clone at commit b5ed487, whose ``build`` folder is a
link to the clean build (``/var/cache/abelia-clean12``), which is only
read::

   BOUNDARY_CORNER=SS sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl
   BOUNDARY_CORNER=FF sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl

The two corners ran side by side in about 4.5 minutes each. Both printed
every group and exited 0. Each prints one room line per move, for example
at FF::

   room: SRAM clocks earlier by 181.5 ps, bound by sram_reads hold
   room: port registers earlier by 14.3 ps, bound by port_onward hold
   room: port registers earlier, scan inputs aside by 34.2 ps, bound by port_onward_functional hold
   room: satellite drivers later by 7.6 ps, bound by chain_driver_scan hold
   room: satellite drivers later, scan inputs aside by 20.8 ps, bound by chain_driver_data hold

With a parasitics file that does not exist the script stops before
loading anything::

   BOUNDARY_CORNER=SS BOUNDARY_SPEF=build/signoff/abelia_sc/parasitics/slow.spef sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl
   BOUNDARY SLACK FAIL: cannot read build/signoff/abelia_sc/parasitics/slow.spef

It exited 1.

The release 1.3 figures came from a clone at commit 515292e whose ``build``
folder links to the release 1.3 clean build (``/var/cache/abelia-clean13``),
with the command that ``make boundary-slack`` runs for each corner::

   BOUNDARY_CORNER=SS TILE_VIEWS=build/road_tile/views sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl
   BOUNDARY_CORNER=FF TILE_VIEWS=build/road_tile/views sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl

Both outputs hold every group and their room lines. At FF these read::

   room: SRAM clocks earlier by 139.8 ps, bound by sram_reads hold
   room: port registers earlier by 7.5 ps, bound by port_onward hold
   room: port registers earlier, scan inputs aside by 22.5 ps, bound by port_onward_functional hold
   room: satellite drivers later by 8.2 ps, bound by chain_driver_scan hold
   room: satellite drivers later, scan inputs aside by 14.0 ps, bound by chain_driver_data hold

The exit status of the release 1.3 runs was not kept with their outputs.

Not run or not checked
----------------------

* The room above is the worst slacks of release 1.2 subtracted one for
  one, and the factor of 0.62 between FF and SS is the ratio of the mean
  insertion delays, so every bound is an estimate. Only the SRAM clocks
  were moved in release 1.3, and the estimate was not checked against that
  build beyond the comparison in section Release 1.3.
* Only the top was timed, with the tile's Liberty views, so no path inside
  a tile was seen, and the SRAM figures rest on its typical-only view with
  a 10% derate. Flat timing was not run.
* The SS and FF parasitics that sign-off exported are the same file, byte
  for byte, in both builds, so the FF figures carry the same wiring as SS.
* The timer's mean clock arrival counts the SRAM and tile clock pins, where
  sign-off's does not (214.8 ps at FF against 215.0 over the top's
  registers, and 228.2 against 228.4 in release 1.3), and it picked a
  different reference register than sign-off's constraints at FF. The port
  slacks can therefore differ from sign-off's by a fraction of a ps. They
  were not compared one by one. The top's worst hold at FF in release 1.2
  (+7.2 ps) matches sign-off's. No release 1.3 figure was compared with
  sign-off's.
* Shift mode, TT, sign-off's skew and port-register checks and the cost of
  the moves in clock-tree cells were not looked at.

Release 1.3
-----------

The SRAM clocks now lead their drivers by about 43 ps at FF and 81 ps at SS
(clock pins' mean 180.8 against 223.7 at FF, 279.6 against 360.3 at SS),
where in release 1.2 they arrived 10.6 and 16.8 ps after them. Input setup at
SS keeps +73.2 ps (release 1.2: +107.5) and read-path hold keeps +100.0 at SS
and +139.8 at FF. The setup did not fall one for one with the move, because
``u_strip_ram_5``, which bound in release 1.2, now has +143.6 and
``u_strip_ram_0`` binds, from ``u_seed_picker.picked_count[1]`` to its
``ren_in``. Input hold at FF is +8.5.

The satellite drivers were not moved. At FF the satellite inputs keep
+14.1 ps of hold into ``sat_in_data[194]``, against the budget counted from
tile 0's own clock, and the drivers' own input hold is +14.0 on D and +8.2 on
SI. The input ports are unchanged in kind. Their registers were not moved and
now clock about 4 ps before the top's mean, because that mean moved 13.4 ps
later at FF and theirs 8.1 ps. Their hold at FF (+20.2) is again the ECO's
margin, now 20 ps, and the tightest onward path is a scan hop at +7.5.

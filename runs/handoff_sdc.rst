Hand-off SDC against sign-off
=============================

The top's constraints count every port budget from the mean clock arrival
over the top's registers, which ``constraints/abelia_sc.sdc`` measures in the
routed layout with sign-off's procedure ``at_mean_arrival``. For the
hand-off we write one self-contained SDC for each mode with
``scripts/handoff_sdc.tcl``, in which that arrival stands as a figure for
each corner, and we time the signed-off top under it with
``scripts/handoff_timing.tcl`` against sign-off's own figures
(``build/signoff/abelia_sc/report.json``). Both scripts are described in
``scripts/README.rst``. All figures are in ps.

What was run
------------

The generator ran on the hand-off netlist ``build/handoff/abelia_sc.v`` with
sign-off's extraction of the ECO layout (``parasitics/SS.spef``, ``TT.spef``
and ``FF.spef``), the kit's libraries of each corner, the tile's views and
the SRAM's typical view. It found at every corner the same reference
register as sign-off::

   SS: u_output_buffer.entry[37].data[7]$_DFF_P_/CLK early 318.277 late 375.811 ps (mean 347.042 ps)
   TT: u_strip_writer.g_strip[6].write_data[12]$_SDFF_PP0_/CLK early 245.487 late 285.665 ps (mean 265.578 ps)
   FF: u_strip_writer.g_strip[5].write_data[30]$_SDFF_PP0_/CLK early 203.488 late 234.836 ps (mean 219.162 ps)

The middle of early and late is 347.044, 265.576 and 219.162 ps, which is
the arrival that sign-off records at its reference pin. Within ``make
views``, the generator took 5.3 minutes for its five sessions and wrote
``abelia_sc_func.sdc`` and ``abelia_sc_shift.sdc`` to ``build/handoff``.
``make handoff-timing`` then ran the timing script for both modes at SS, TT
and FF, one run after the other, in 4.8 minutes.

Results
-------

The figures below are those of ``make views`` and ``make handoff-timing`` on
the build of the clean sign-off run (commit 9c689e3, run record *Clean
sign-off run*), from 08:21 to 08:32 UTC after that run.

===== ====== ========= ========= ======== ======== ======
Mode  Corner Setup     Setup     Hold     Hold     Result
             sign-off  hand-off  sign-off hand-off
===== ====== ========= ========= ======== ======== ======
func  SS     +17.043   +17.044   +26.373  +26.373  PASS
func  TT     +149.378  +149.378  +15.426  +15.426  PASS
func  FF     +206.754  +206.754  +7.789   +7.789   PASS
shift SS     +6001.258 +6001.258 +26.373  +28.640  FAIL
shift TT     +6319.962 +6319.963 +15.426  +17.913  FAIL
shift FF     +6500.615 +6500.615 +7.789   +9.181   PASS
===== ====== ========= ========= ======== ======== ======

Functional mode agrees with sign-off to 0.001 ps at every corner, on the
same worst paths (setup at SS from ``sc_ready`` to
``u_event_control.credits[5]``, hold at FF into
``u_satellite_streamer.seed_payload[165]``). Shift setup agrees as well, on
the chain output ``scan_out[12]``.

The comparison fails as it should on a bad input. A copy of the functional
SDC with the input ``-max`` budget raised from 400 to 420 ps, in our own
folder and given with ``HANDOFF_SDC``, gave::

   setup    -2.956 ps  sc_ready to u_event_control.credits[5]$_SDFF_PP1_/D
   FAIL setup func SS: hand-off -2.956 ps, sign-off +17.043 ps, difference -19.999 ps (2 ps allowed)
   HANDOFF TIMING FAIL (1 items)

Shift hold
----------

In shift mode hold comes out 1.4 to 2.5 ps better than sign-off's, and the
script prints why::

   note: 7262 of 9188 register clock pins get no rising clock edge, so their paths are not timed
   hold    +28.640 ps  u_phi_divider.side_4[0]$_DFF_P_/QN to u_phi_divider.remainder_4[9]$_DFF_P_/SI
   FAIL hold shift SS: hand-off +28.640 ps, sign-off +26.373 ps, difference +2.267 ps (2 ps allowed)

The cause is the library and not the SDC. Sign-off reads a copy of the kit's
SEQ libraries in which the clock gates' conditional ``CLK`` to ``GCLK`` arc
has no ``when``. We read the kit's own library, as an integrator would, and
with ``scan_en`` held high the timer disables the gate's arc
(``report_disabled_edges`` gives ``u_icg CLK GCLK constant SE=1``), so every
register behind a clock gate loses its rising clock edge. Sign-off's worst
shift hold path (``u_seed_picker.seed_data[2]`` to ``seed_data[3]``) is among
them. To confirm this, we ran shift at SS once with sign-off's copies linked
in place of the kit's SEQ files, and hold came out at +26.373 ps, as in
sign-off, with every register clocked. The scripts keep reading the kit's own
files. The section *Shift SDC with scan_en free* below gives the fix.

The same effect would have moved the reference register in shift mode, since
the gated registers drop out of the mean (349.2 ps at SS over the 1,902
flops that stay clocked). The generator therefore measures the arrival in functional
mode for both modes. The clock tree is the same in both, and sign-off picks
the same register in both.

Other findings
--------------

A working copy of the generator (not kept) ran the measuring sessions in the
layout tool's own timer. It picked another reference register at SS (mean
347.068 against sign-off's 347.042 ps, early and late 320.698 and
373.440 ps), and the functional SDC written from it gave setup at SS
+19.415 ps, 2.4 ps off sign-off's, so the sessions run in OpenROAD.

``at_mean_arrival`` picks the register nearest the mean and leaves out
macros, which it finds through OpenROAD's database. Sourced in sta, the project's SDC counts
the 16 tile and 8 SRAM clock pins into the mean (346.747 against 347.042 ps
at SS) and picks ``u_output_buffer.entry[2].data[23]``, which gave setup
+16.829 ps at SS against sign-off's +17.043 ps. The generator's sessions
therefore run in openroad, with the netlist linked against the LEF views.

For a reference pin, the timer takes the late arrival for every ``-max``
delay and the early one for every ``-min`` delay, inputs and outputs alike,
and gives no reconvergence credit. The hand-off SDC therefore adds the
arrival to the input budgets and subtracts it from the output budgets (at SS
the output ``-max`` delay is 355 - 375.811 ps).

What was not checked
--------------------

The SDCs were read only by the open timer. The Tcl in them (a variable with
a default, ``switch`` and ``expr``) is plain, but no other reader was tried.
Shift hold of the gated registers is checked only by sign-off, with its
copies of the libraries. The hand-off figures rest, like sign-off's, on the
tile's views and the SRAM's typical view, so they are estimates.

Shift SDC with scan_en free
---------------------------

The shift SDC above took ``set_case_analysis 1`` on ``scan_en`` over from the
project's SDC, and with the kit's clock gate model that cost 7,262 of the
9,188 register clock pins their clock. The timing script only printed the
count as a note, and hold at SS and TT came out 2.3 and 2.5 ps better than
sign-off's.

The generator now leaves that one line out of the shift file and writes a
note in its place::

   # Case analysis
   # scan_en is left free here, although the block's sign-off holds it at 1.
   # With the kit's stock clock gate (ICGx*), OpenSTA passes no clock through
   # a gate whose test enable is held at 1, which would leave the registers
   # behind the gates untimed. Left free, scan_en is timed against the input
   # budget below, and both inputs of every scan flop are timed at the shift
   # clock.

Everything else in the file is as before, and the functional file is
unchanged byte for byte. With ``scan_en`` free, the clock gates pass the
clock and every register is clocked. The paths that sign-off times stay the
same, because the kit's scan flop carries a setup and hold check without a
condition on ``D`` and on ``SI``, so both inputs are timed whatever
``scan_en`` holds. In sign-off's functional mode, with ``scan_en`` at 0, the
worst hold is on an ``SI`` pin, and at SS the ``D`` input of the ungated
register ``u_phi_divider.remainder_4[9]`` gives hold +71.50 ps under the old
and the new file alike. The worst ``D`` setup at the shift clock is
+6528.2 ps at SS (``sc_ready`` into ``u_event_control.credits[5]`` under the
3 ns input budget), so the chain output ``scan_out[12]`` stays the worst
setup that sign-off times, with its 3 ns output budget unchanged.

What the new file adds is ``scan_en``'s own paths, which sign-off never
times because it holds ``scan_en`` constant in both modes. They get the
shift budget of every input (3 ns, 0 ps hold). At the clock gates these are
the gates' own setup and hold checks on the test enable. A separate timer
session on the new file (not kept) gave, by kind of end:

=================== ===== ========= ========= ======== ========
End of ``scan_en``  Count Setup SS  Setup FF  Hold SS  Hold FF
=================== ===== ========= ========= ======== ========
scan flop ``SE``    9,164 +5727.4   +6359.3   +62.0    +17.4
clock gate ``SE``   182   +5684.1   +6332.0   +225.0   +110.1
tile ``scan_en``    16    +5617.1   +6273.0   +501.5   +257.6
=================== ===== ========= ========= ======== ========

The worst setup from ``scan_en`` (+5617.058 ps at SS, into ``u_tile_15``)
is below the chain output's +6001.258 ps, so the worst setup of the whole
file is no longer sign-off's figure. The timing script therefore compares
with sign-off only the paths that do not start at ``scan_en``, judges those
from ``scan_en`` against zero, and checks that the worst path over every
start is one of the two. It now fails on any register clock pin without a
rising clock edge instead of printing a note.

Both scripts ran on the build of the clean sign-off run at commit 9c689e3
(its hand-off netlist, sign-off's extraction at SS, TT and FF, the tile's
views and sign-off's ``report.json``), copied to a folder of our own and
named through the scripts' environment variables, with the same commands
that ``make views`` and ``make handoff-timing`` use. The generator took
5.5 minutes for its five sessions and found the same reference registers as
before. Each timing run took 88 to 92 s, three at a time, against 52 to
57 s before, since the script now searches three times for each check. ``make views`` and
``make handoff-timing`` themselves were not run.

===== ====== ========= ======================= ======== ======================= ============ ===========
Mode  Corner Setup     Setup hand-off          Hold     Hold hand-off           Unclocked    Result
             sign-off  before / after          sign-off before / after          before/after before/after
===== ====== ========= ======================= ======== ======================= ============ ===========
func  SS     +17.043   +17.044 / +17.044       +26.373  +26.373 / +26.373       0 / 0        PASS / PASS
func  TT     +149.378  +149.378 / +149.378     +15.426  +15.426 / +15.426       0 / 0        PASS / PASS
func  FF     +206.754  +206.754 / +206.754     +7.789   +7.789 / +7.789         0 / 0        PASS / PASS
shift SS     +6001.258 +6001.258 / +6001.258   +26.373  +28.640 / +26.373       7,262 / 0    FAIL / PASS
shift TT     +6319.962 +6319.963 / +6319.963   +15.426  +17.913 / +15.426       7,262 / 0    FAIL / PASS
shift FF     +6500.615 +6500.615 / +6500.615   +7.789   +9.181 / +7.789         7,262 / 0    PASS / PASS
===== ====== ========= ======================= ======== ======================= ============ ===========

The before figures are the old files under the old script, which counted
the unclocked pins but did not judge them. In shift mode the hand-off hold
now lands on sign-off's own worst paths, ``u_seed_picker.seed_data[2]`` to
``seed_data[3]`` at SS and TT and ``u_config_regs.g_road[7].entry[2]`` to
``u_satellite_streamer.seed_payload[165]`` at FF. From the new script at SS::

   PASS clocks: every one of 9188 register clock pins gets a rising clock edge
   setup +6001.258 ps  u_tile_07/scan_out[0] to scan_out[12]
   PASS setup shift SS: hand-off +6001.258 ps, sign-off +6001.258 ps, difference -0.000 ps (2 ps allowed)
   setup +5617.058 ps  scan_en to u_tile_15/scan_en
   PASS scan_en setup shift SS: +5617.058 ps against the port's budget, which sign-off does not time
   hold    +26.373 ps  u_seed_picker.seed_data[2]$_SDFF_PP0_/QN to u_seed_picker.seed_data[3]$_SDFF_PP0_/SI
   PASS hold shift SS: hand-off +26.373 ps, sign-off +26.373 ps, difference -0.000 ps (2 ps allowed)
   hold    +62.011 ps  scan_en to u_cluster_input.position[0]$_SDFFE_PP0P_/SE
   PASS scan_en hold shift SS: +62.011 ps against the port's budget, which sign-off does not time
   HANDOFF TIMING PASS

At TT the ``scan_en`` figures are +6038.245 ps setup and +34.196 ps hold,
and at FF +6273.035 and +17.392 ps.

Each new check failed as it should on a bad input. The old shift file fails
at every corner on its clocks, and at SS and TT on hold too::

   FAIL clocks: 7262 of 9188 register clock pins get no rising clock edge, so their paths are not timed
   FAIL hold shift SS: hand-off +28.640 ps, sign-off +26.373 ps, difference +2.267 ps (2 ps allowed)
   HANDOFF TIMING FAIL (2 items)

A copy of the new shift file with the output ``-max`` budget raised from
3000 to 3020 ps failed setup at SS by -20.000 ps. A copy with an added
``scan_en`` ``-min`` budget 100 ps earlier failed at FF with ``scan_en``
hold at -82.608 ps. A copy with an input delay set on the tile pin
``u_tile_07/scan_out[0]`` failed the start check (worst over every start
-2429.369 ps against +5617.058 ps). The functional copy with the input
budget at 420 ps still fails as before (-2.956 ps). The generator, given a
copy of the project's SDC without the shift case analysis, stopped with
``FAIL shift: the project's SDC no longer holds 'set_case_analysis 1
[get_ports {scan_en}]', which the hand-off leaves out with a note``.

The ``scan_en`` paths have no sign-off figure, so they are held only to
zero slack. The SDC was read by the open timer alone, and the figures rest,
like sign-off's, on the tile's views and the SRAM's typical view, so they
are estimates.

Release 1.1
-----------

``make views`` and ``make handoff-timing`` ran on the build of the clean
sign-off run at commit be5cb49 (run record *Release 1.1*), from 16:53 to
17:08 UTC, beside sign-off's release run of the top. The generator found the
reference registers at each corner::

   SS: u_output_buffer.entry[8].data[44]$_DFF_P_/CLK early 317.680 late 374.991 ps (mean 346.337 ps)
   TT: u_output_buffer.entry[22].data[16]$_DFF_P_/CLK early 243.324 late 284.921 ps (mean 264.122 ps)
   FF: u_output_buffer.entry[20].data[26]$_DFF_P_/CLK early 201.067 late 234.297 ps (mean 217.682 ps)

Every run clocked all 9,188 register clock pins, and all six passed:

===== ====== ========= ========= ======== ======== ============ ============ ======
Mode  Corner Setup     Setup     Hold     Hold     ``scan_en``  ``scan_en``  Result
             sign-off  hand-off  sign-off hand-off setup        hold
===== ====== ========= ========= ======== ======== ============ ============ ======
func  SS     +36.114   +36.114   +26.674  +26.674  held at 0    held at 0    PASS
func  TT     +162.964  +162.964  +16.309  +16.309  held at 0    held at 0    PASS
func  FF     +222.745  +222.745  +10.065  +10.065  held at 0    held at 0    PASS
shift SS     +6152.061 +6152.061 +26.674  +26.674  +5313.145    +59.248      PASS
shift TT     +6430.252 +6430.253 +16.309  +16.309  +5835.144    +35.526      PASS
shift FF     +6585.993 +6585.993 +10.065  +10.065  +6127.456    +18.696      PASS
===== ====== ========= ========= ======== ======== ============ ============ ======

The worst hold in both modes is a scan hop inside the seed picker
(``u_seed_picker.seed_data[3]`` to ``seed_data[6]``) at every corner. The
worst setup from ``scan_en`` runs into ``u_tile_15/scan_en``, and the worst
hold from it into a scan flop's ``SE`` pin of the cluster input. With the
shift row closed, the hand-off check passes in both modes and ``signoff/pending``
holds no row.

Chain budgets from each tile's clock pin
----------------------------------------

The top's constraints now count the budget on the tile pins that the top
drives (tile 0's ``sat_in_*`` and the even tiles' ``scan_in*``) from the
clock pin of the tile that receives them, and no longer from the top's mean
register. Each bound also takes in the tile's own mean insertion behind that
pin, which the tile's sign-off gives as 175.8, 128.9 and 102.6 ps at the
slow, typical and fast corners, so the project's SDC picks the value by
``SIGNOFF_ROLE`` (fast when unset, as in the flow). The port budgets still
count from the mean register. On these constraints the generator stopped in
its first session::

   FAIL the port delays at SS name 9 reference pins and clocks, not one

The generator now keeps the two kinds apart. A delay on a port must count
from the one reference register, as before, and a delay on a tile pin must
count from a pin of its own tile, or the generator stops. Each measuring
session reads the project's SDC with its corner's role and measures the
early and late arrival at the reference register and at the eight tile
clock pins. Because the bounds on the tile pins change with the role, the
project's SDC is also read in shift mode once for each corner, in three
short sessions of their own. The functional bounds come from the measuring
sessions. The bounds of each corner must be the same for every tile.

The written file stays one per mode, with the corner switch it already had.
For each corner the switch now also sets the two bounds and the arrivals at
the tile clock pins, and each tile gets a line for each bound, for example::

   set_output_delay -clock clk -max [expr {$::abelia_sc_chain_input_max - $::abelia_sc_tile_clock_late(u_tile_02)}] [get_pins {u_tile_02/scan_in[0] ...}]

The header and the reason line of these delays say that they count from the
receiving tile's clock pin. Every other line is as before, and the port
budgets are written from the register's arrival exactly as they were. The
other scripts that read the top's SDC at one corner (``endpoint_classes.tcl``,
``boundary_slack.tcl`` and ``flat_timing.tcl``) now set ``SIGNOFF_ROLE`` to
the role of the corner that they time, so that an SS run no longer takes the
fast insertion. Flat timing reads the tiles' netlists, where the SDC still
leaves these delays out. A session with both netlists linked found no delay
on a tile pin. ``handoff_timing.tcl`` reads only the hand-off SDC, which
picks its corner with ``abelia_sc_corner``, so it needed no change.

We ran the generator and the timing script on a working build of the top
whose ECO layout was written at 03:10 UTC, with the constraints of commit
9832d8f, copied to a folder of our own. Sign-off's extraction and timing
(``--only slack``) ran on the same copy in 396 s and passed 36 of 36 items.
``make views`` was not run, so the ECO's own netlist stood in for the
hand-off netlist. The ECO writes it without the fill cells, as ``make views``
does. The generator took 6.4 minutes for its nine sessions and found the
same reference registers as sign-off::

   SS: u_satellite_streamer.sat_data[187]$_SDFF_PP0_/CLK early 335.053 late 394.431 ps (mean 364.740 ps)
   TT: u_satellite_streamer.sat_data[37]$_SDFF_PP0_/CLK early 255.158 late 298.610 ps (mean 276.883 ps)
   FF: u_output_buffer.sc_data[19]$_SDFFE_PP0P_/CLK early 210.103 late 246.693 ps (mean 228.407 ps)

At SS the tile clock pins arrive between 153.2 and 154.9 ps early and
between 178.4 and 180.4 ps late, and the middle of each is the arrival that
sign-off records for that pin (166.985 ps for ``u_tile_00/clk``). All six
timing runs clocked every one of the 9,188 register clock pins and passed:

===== ====== ========= ========= ======== ======== =========== =========== ======
Mode  Corner Setup     Setup     Hold     Hold     ``scan_en`` ``scan_en`` Result
             sign-off  hand-off  sign-off hand-off setup       hold
===== ====== ========= ========= ======== ======== =========== =========== ======
func  SS     +17.297   +17.297   +24.645  +24.645  held at 0   held at 0   PASS
func  TT     +121.828  +121.828  +15.210  +15.210  held at 0   held at 0   PASS
func  FF     +173.067  +173.067  +5.111   +5.111   held at 0   held at 0   PASS
shift SS     +1708.745 +1708.746 +24.645  +24.645  +5582.516   +61.240     PASS
shift TT     +1793.484 +1793.484 +15.210  +15.210  +6008.673   +36.554     PASS
shift FF     +1838.319 +1838.318 +5.111   +5.111   +6240.618   +19.458     PASS
===== ====== ========= ========= ======== ======== =========== =========== ======

Shift setup is now bound by a tile pin at every corner, on sign-off's own
path from ``scan_in[16]`` to ``u_tile_08/scan_in[0]``. In shift mode the
budget on the tile pin takes half the 10 ns period less the tile's
insertion, beside the 3 ns input budget of the scan port. The functional
file at 888.8 ps also passed at every corner against the functional runs.

The worst paths above reach a tile pin only in shift setup, so a separate
timer session on each file (not kept) compared the slack at every driven
tile pin with sign-off's own slack at that pin. Of the 340 pins, 332 have a
timed hold path (300 for functional setup, which leaves out the scan
inputs) and the other 8 have none in either timer. Every pin agreed within
0.0014 ps:

===== ====== ================================== ==================================
Mode  Corner Worst setup at a tile pin          Worst hold at a tile pin
===== ====== ================================== ==================================
func  SS     +132.813 (``u_tile_00/sat_in_*``)  +60.154 (``u_tile_00/sat_in_*``)
func  TT     +211.314 (``u_tile_00/sat_in_*``)  +31.405 (``u_tile_00/sat_in_*``)
func  FF     +253.977 (``u_tile_00/sat_in_*``)  +14.110 (``u_tile_00/sat_in_*``)
shift SS     +1708.746 (``u_tile_08/scan_in``)  +60.154 (``u_tile_00/sat_in_*``)
shift TT     +1793.484 (``u_tile_08/scan_in``)  +31.405 (``u_tile_00/sat_in_*``)
shift FF     +1838.318 (``u_tile_08/scan_in``)  +14.110 (``u_tile_00/sat_in_*``)
===== ====== ================================== ==================================

The new check fails as it should. Given a copy of the project's SDC in
which tile 2's scan inputs count from ``u_tile_04/clk``, the generator
stopped in its first session with::

   FAIL the delay on u_tile_02/scan_in[0] at SS counts from u_tile_04/clk, not from a pin of its own instance

On the same copy, ``boundary_slack.tcl`` at SS gave +132.8 ps setup and
+60.2 ps hold into tile 0's satellite inputs, which are sign-off's figures
at the slow role (the fast insertion would have moved both by 73.2 ps,
setup down and hold up), and ``endpoint_classes.tcl`` ran at SS for setup. Neither ran at FF.
The check that every tile has the same bounds at a corner was not shown to
fail. ``make views`` and ``make handoff-timing`` themselves were not run.
As before, the files were read by the open timer alone, and the
figures rest on the tile's views and the SRAM's typical view, so they are
estimates.

# Abelia-SC

Abelia-SC is the phi-road electron superclusterer of an endcap calorimeter
trigger ASIC. For each event of up to 256 clusters in eight r/z strips it picks
up to sixteen seeds, claims the satellites that fall inside each seed's phi road
and sends one supercluster word per seed, with its energy and energy-weighted
phi. It runs at 1.125 GHz and is built on ASAP7 as a 1.25 GHz grade, with sixteen hardened road tiles
(`road_tile`) under a top level (`abelia_sc`) that holds eight strip SRAMs.

![Routed top level: the west column with the SRAMs and the top's logic, and two rows of eight tiles](doc/pictures/abelia_sc_routed.png)

## Release 1.5: one end-of-event word a beat, and timing models with every arc

Release 1.5 is release 1.4's build, rebuilt from scratch, with two
corrections that change neither the RTL nor the layout
([runs/release_1_5.rst](runs/release_1_5.rst)):

- The input takes at most one end-of-event word a beat (*Abelia-SC
  interface*, Input stream). A beat that closed two events while a third
  held an SRAM half left the last of them waiting for two slots: right after
  a sixteen-seed event, `[cluster, end, cluster, end]` gave its second event
  200 cycles, past the 180-cycle allotment. `cl_ready` is a register and
  cannot see the beat that it takes, and the only admission rule that stops
  such a beat holds `cl_ready` low while an ended event holds a half, which
  put the events of the run `workload` 75 to 95 cycles apart instead of 48.
  With one end-of-event word a beat, an event waits for one other slot at
  most and the specification's latency table holds. The ECO copy's `mask`
  run ends with two parts that offer end markers one a beat behind an ended
  event (worst latency 154), and CI requires the bench to fail the same
  events with their end markers in one beat (`two_ends_one_beat`, latency
  200). The case is a patch to the copy (`eco/strip_mask/two_ends.patch`),
  since the frozen bench stays as it is and the ECO bench already has
  sign-off's most of twelve runs.
- The top's timing models carry the setup arcs of `scan_in` and `scan_en`.
  They were written from the flow's constraints, which leave the scan
  ports' setup out, so a chip that timed the macro by them never checked the
  3 ns shift budget. They are now written in the constraints' mode `model`
  (`scan_en` free, no exception on the scan ports), and `make views` checks
  every model of both levels for a setup and a hold arc on each input that
  the netlist reads and a clock-to-output arc on each output
  (`scripts/model_arcs.py`). On models written by release 1.4's script the
  check fails on 41 inputs of each top model (`scan_en` and the 40 scan
  inputs without a setup arc); on release 1.5's it passes.

The specification and interface also say how the input handles a beat in
segments (66 cycles between full events that each end in a beat of their
own, 65 when packed), that `cl_ready` falls only from the cycle after a
waiting configuration word becomes the next to be handled, which events are
earlier than a configuration word, that a word to an unlisted address
waits too, when the output buffer's words come back, and the `sc_ready`
condition of the latency bound.

Left as they are in release 1.5: the frozen run `short` still sends beats
with two to four end-of-event words, which the interface now forbids, and
the bench still holds them to 180 cycles (167); no slot shorter than 48
cycles for small events was tried, since the slot is the architecture's;
the functional hand-off SDC keeps the scan ports' setup out, so in
functional mode a chip that times the macro by its models must do the same
(*Abelia-SC integration notes*, Port budgets).

Every figure in this table comes from the clean run at commit f2f33c4 and
the hand-off written from its build ([runs/release_1_5.rst](runs/release_1_5.rst),
sections Clean run and Hand-off), but the failing case's, which CI checks at every
commit. Nothing of release 1.5 is open: `signoff/pending` holds no row, and no
check fails.

| Target | Required | Release 1.5 | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, release bars | tile 28 checks, release 1.3's top 30, the ECO build 31 | `make signoff SIGNOFF_ARGS=--release` |
| Layout | release 1.4's | every netlist, DEF and GDS of release 1.4's last commit c42b1cf, byte for byte (GDS but its date records) | SHA-256; `scripts/gds_digest.py` |
| Latency | 180 cycles for every stream of one end-of-event word a beat | 156 at most (`mask_reset`); 167 in the run `short`, whose beats with several end words are outside the interface | sign-off `bench` of the ECO build, per run |
| Two end words in one beat | a failing case | `two_ends_one_beat`: BENCH FAIL, latency 200 | CI step `two_ends_one_beat_fails` |
| Timing models | setup and hold arcs on every read input, clock-to-output arcs on every output | 6 models pass in each hand-off (top: 204 inputs, 106 outputs, 96 reserved inputs unread); release 1.4's script fails 41 inputs of each top model | `make views`, manifest |
| Hand-off timing | sign-off's slacks, +88.8 ps at 888.8 ps | 9 of 9 runs in each hand-off; ECO build +105.2 ps at SS at 888.8 ps | `make handoff-timing`, `make handoff-timing-strip-mask` |
| Pictures | of the signed-off layouts | `make doc-picture` on the clean run's build gives the committed pictures pixel for pixel | ImageMagick `compare` |

## Release 1.4: the strip mask ECO

Release 1.4 adds a strip mask to the top: a configuration register at
address 0x0A whose bit `s` leaves every later cluster word of strip `s` out
of its event (*Abelia-SC specification*, Configuration registers). It is
built as a functional ECO on release 1.3's signed-off top database, so the
tile and every cell of release 1.3 keep their places, and `make` still
builds release 1.3 beside it. The RTL, model and test changes are patches
in `eco/strip_mask`, which make applies to a copy; the ECO stage
(`make strip-mask-eco`) synthesizes the patched RTL, finds by simulation the
ends whose next state changed, copies their cones into the routed database,
sweeps what they no longer use, places and stitches the new cells with all
others locked, repairs them and routes what changed
([runs/release_1_4.rst](runs/release_1_4.rst)). It has its own sign-off
configuration, `signoff/abelia_sc_strip_mask.toml`, with the top's limits
and a `[frozen]` table.

![The ECO on the top: the macros, the cells that the ECO added and the wires it routed again](doc/pictures/abelia_sc_strip_mask_eco.png)

The figures of both builds come from one clean run of `make signoff` at
commit 86ecfbf, which rebuilt release 1.3 and the ECO on it and ran the
sign-off of the tile, release 1.3's top and the ECO build with sign-off's
release bars, and from sign-off's release run of the ECO build on that run's build at
commit 0d614ef ([runs/release_1_4.rst](runs/release_1_4.rst), sections Clean
run and Release run).

| Target of the ECO | Required | Release 1.3 | Release 1.4 (ECO) | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the top's locked limits | PASS | PASS | `signoff run --release` |
| Function | the patched RTL; mask 0 equals release 1.3 bit for bit | | all 12 runs of the patched bench pass, the 10 locked runs unchanged; the final netlist is proved equal to the patched synthesis | sign-off `bench`, `equiv` |
| Cells moved or removed | no cell of release 1.3 moved; removed only where the change deletes their function | | 0 moved, 0 resized; 340 removed, each listed under `[frozen]` | sign-off `frozen` |
| Cells added | 600 at most, repair buffers included | | 448: 367 logic, 8 flops, 1 clock gate, 70 slew buffers, 2 hold buffers | sign-off `frozen`, goals |
| Nets routed again | reported | | 1,175: 448 new, 689 unrouted by the stage, 38 changed by the router beside them | ECO stage report |
| Setup at SS | no more than 2 ps below release 1.3 | top +17.1 ps, flat +18.4 ps | top +16.4 ps, flat +18.4 ps; the ECO's own paths +18.3 ps in the flow's timing (record, section Setup) | sign-off `slack`; flat timing; flow timing of the final extraction |
| Hold at FF | no more than 2 ps below release 1.3 | top +5.1 ps, flat +3.6 ps | top +5.1 ps, flat +3.6 ps | sign-off `slack`; flat timing |
| Accumulate loop | every instance | +28.7 ps SS, +364.1 ps FF in all 16 | the same | flat timing |
| Clock | insertion 595 ps, skew 100 ps | 378.9 / 240.9 ps, skew 75.3 / 42.5 ps | 378.9 / 240.9 ps, skew 75.2 / 42.5 ps | flat timing |
| Scan | every new flop on a top chain, all 40 chains shift | | one mask flop in each of chains 32 to 39; 40 chains, 40,740 flops shift through | scan shift check |
| Hold buffers | top 1,400, block 1,800 | top 782, block 958 | top 784, block 960 | `make strip-mask-census` |
| Energy per cycle at TT | 107.9 pJ at most in the top | 107.4 pJ (134.246 mW) | 107.4 pJ (134.275 mW) | sign-off `power`, goals |
| IR and SLVT | as the limits and the plan | VDD 1.40%, VSS 1.57%; SLVT 5.4% | VDD 1.40%, VSS 1.57%; SLVT 5.5%, no flop or clock gate on SLVT | sign-off `ir`; IR split; SLVT share |
| The tile | unchanged, built byte for byte as in release 1.3 | | the same netlist, DEF and LEF as a build of release 1.3's commit 796ddc4, and the same GDS but for its date records | SHA-256 of the files; `scripts/gds_digest.py` |

Left as they are in release 1.4, and listed so that they are not lost: the
patch is found by simulation on random values, which only hints at equal
nets, so the equivalence check of the final netlist against the patched
synthesis is what proves it; the testbench cannot see the 40 changed
clock-gate enables of the SRAM write registers and head banks, since the
output words are the same without them, so only that proof covers them; the
copied cells keep the patched synthesis' structure, and 77 of the 448
added cells are SLVT logic cells; the top's setup at SS moved from +17.1 to
+16.4 ps on release 1.3's own input path, because the port budget counts
from the register nearest the mean arrival, which is another register with
eight more flops; 38 nets beside the new wires were rerouted by the router
on its own, one of them a clock leaf; and the mask changes how many seeds an
event has, so `cl_ready` can rise earlier than under mask 0, as after a
change of the seed threshold (*Abelia-SC specification*, Input admission).

## Targets and results

Every figure below comes from one clean run of `make signoff` at commit
9a219cc, from an empty build folder, with both levels built from RTL to GDS,
the top's ECO stage, sign-off of both levels with every check, and the
project's own checks ([runs/release_1_3.rst](runs/release_1_3.rst)).
Figures that rest on the tile's views or on the SRAM's typical-only view are
estimates. Release 1.2's figures, in parentheses, come from its clean run at
commit 4334c57 ([runs/release_1_2.rst](runs/release_1_2.rst)).

| Target | Required | Measured | Check |
|---|---|---|---|
| Clock, functional (speed grade) | 800 ps at SS (0.63 V, 100 C), uncertainty 27/8 ps, 5% OCV; the chip runs 888.8 ps | setup +18.4 ps (tile), +17.1 ps (top), +18.4 ps flat (+18.4, +23.5, +18.4) | sign-off of each level; flat timing |
| Hold | met at FF and SS | at FF: +8.4 ps (tile), +5.1 ps (top), +3.6 ps flat (+10.4, +7.2, +7.2); at SS: +4.9 ps (tile), +24.6 ps (top) | sign-off of each level; flat timing |
| Scan shift mode | 100 MHz | setup +4.68 ns (tile), +1.71 ns (top); all 40 chains shift through | sign-off; scan shift |
| Clock insertion, every flop | 595 ps at most | 378.9 ps at SS, 240.9 ps at FF (362.6, 224.4) | flat timing |
| Clock skew, every flop | 100 ps at most | 75.3 ps at SS, 42.5 ps at FF (41.5, 24.3) | flat timing |
| Port registers of neighbouring tiles | within 20 ps | within 1.2 ps at SS, 1.0 ps at FF | top clock report (`make top-eco`) |
| Accumulate loop, every tile instance | closes in one cycle, within the insertion cap | +28.7 ps at SS, +364.1 ps at FF, in each of the 16 instances | flat timing, per-instance report |
| Chain budgets | tile inputs no earlier than 35 ps, tile outputs no earlier than 32 ps plus 8 ps of uncertainty, the inputs that the top drives no earlier than 35 ps after the receiving tile's mean | met at both levels; the earliest chain input arrives 54.2 ps after its tile's mean at FF, 61.6 ps for those that the top drives | sign-off `slack` of each level; flat timing |
| Port budgets | 400 ps in, 355 ps out, from the mean arrival; half the period at the tile | met against the mean of the top's registers (sign-off) and of every flop (flat) | sign-off `sdc`, `slack` |
| Throughput | one event per 48 cycles | 48 cycles | testbench, `FIGURE interval_cycles` |
| Latency | 180 cycles at most, with one end-of-event word a beat | 167 cycles, worst over all runs, in the run `short`, whose beats with several end-of-event words are outside the interface; 156 over the other runs (release 1.5's bench) | testbench, `FIGURE latency_cycles` |
| Tile hop | 4 cycles at most | 3 cycles | specification, testbench |
| Tile outline | aspect 1:2.5, 58% utilization, M1 to M5, 2,950 um2 at most | 34.29 x 85.86 um, 2,944 um2 (2.50), 58% at the floorplan, 63.2% after repair (63.2%) | floorplan check, sign-off `goals` |
| Top outline | 83,000 um2 at most | 443.0 x 186.3 um, 82,534 um2 | sign-off `goals` |
| Top channels | 12 um at most | 10.06 um between tiles, 10.27 um between rows | floorplan check |
| Top pins and layers | clusters south, superclusters north, signals M1 to M7, power M8 and M9 | as required; each tile pair's scan inputs beside its even tile | floorplan check, sign-off `routing` |
| SLVT share | 32% of cells at most, each partition; flops and clock gates off SLVT | 9.7% (tile), 5.4% (top), no flop or clock gate on SLVT (10.4%, 4.2%, 5 in the top) | SLVT share |
| Static IR drop | 2.5% per rail (top 1.7%, tile 0.8%), 3 mW per SRAM | VDD 1.40% + 0.39%, VSS 1.57% + 0.37% | sign-off `ir`; IR split |
| Cells | tile 21,000, top 34,000 (the specification's limits) | tile 10,683 (10,683), top 21,936 (21,783) synthesized (with the tiles as cells) | sign-off `size` |
| Hold buffers | release 1.3: tile 30, top 1,400 (150 at the SRAM inputs, 100 into the tile pins that the top drives), block 1,800 at most; the specification's limits are 150, 2,500 and 5,000 | tile 11, top 782 (0 at the SRAM inputs, 14 into tile pins), block 958 (22, 2,222, 2,574) | `make hold-census` |
| Energy per cycle at TT | no higher than release 1.2 | tile 2.273 pJ, top 107.4 pJ (2.278, 107.5) | sign-off `power` |
| Sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels (tile 27 checks, top 29 checks with DRC) | `signoff run` |

The tile is planned at the first synthesis' 10,502 cells, and the
specification's limit of 21,000 cells is twice it; the requirements' 23,000
assumed the whole cluster word on the chain, and the chain carries only the
35 bits of each lane that a tile reads (*Abelia-SC specification*,
Floorplan). Nothing was padded.

## Status

This is release 1.5 ([doc/releases.rst](doc/releases.rst)), the strip mask
ECO build of release 1.4 on release 1.3's top, held to one end-of-event
word a beat and handed off with timing models that carry every arc. One
clean run of `make signoff SIGNOFF_ARGS=--release` at commit f2f33c4 gave
SIGNOFF PASS with the release bars for the tile (28 checks), release 1.3's
top (30 checks) and the ECO build (31 checks), and every project check and
both censuses passed ([runs/release_1_5.rst](runs/release_1_5.rst), Clean
run). Its figures are release 1.4's, which the sections below give: that
run rebuilt every database byte for byte as a build of release 1.4's last
commit. `make views` and `make views-strip-mask` wrote both hand-offs from
its build with their manifests and model checks passing, and
`make handoff-timing` and `make handoff-timing-strip-mask` passed all nine
runs each.

Release 1.4's figures come from its clean run at commit 86ecfbf and its
release run at 0d614ef ([runs/release_1_4.rst](runs/release_1_4.rst)). That
run gave SIGNOFF PASS with the release bars for the tile and release 1.3's
top, and the ECO build passed every check but the release bar `record`,
since `runs/signoff.csv` lacked its figure `energy_per_cycle_pj`; with its
rows recorded again from that build (commit 0d614ef), sign-off's release run
of the ECO gave SIGNOFF PASS with 31 checks. The hand-off of the ECO build
is in its own folder beside release 1.3's ([integration
notes](doc/integration.rst), Release 1.4), with setup +16.4 ps at SS and
+105.2 ps at the chip's 888.8 ps, hold +5.1 ps at FF.

Release 1.3, the base that the ECO is built on, is described below as it
was released; its figures come from its clean run at commit 9a219cc and were
reproduced by the release 1.4 run. The README of release 1.3 is that of
commit 796ddc4. Both levels of release 1.3 are signed off in
one run: SIGNOFF PASS for the tile and for the top, DRC included, and every
project check passes (the floorplan and scan targets, the scan shift through
all 40 chains, the four-state reset simulation, flat timing at SS and FF, the
SLVT share and the IR split) with the hold-buffer census.
Sign-off's release run (`signoff run --release`) passed at both levels on the same build, at commit c3b138e, which holds the run's `runs/signoff.csv`: the tile with 28 checks and the top with 30 checks. The hand-off views, with the top's SDC by mode at 800 ps and at
the chip's 888.8 ps, the scan chain files and the per-instance report, are
described in the [integration notes](doc/integration.rst).

What changed since release 1.2 ([runs/release_1_3.rst](runs/release_1_3.rst),
[runs/clock_plan.rst](runs/clock_plan.rst)):

- The SRAMs clock about 45 ps ahead of the registers that drive them at FF:
  each SRAM's clock buffer hangs two levels of the register tree above the
  leaf nearest it. Their inputs' 50 ps of hold needs no buffer, where
  release 1.2 had 658.
- The budget on the tile pins that the top drives counts from the receiving
  tile's clock pin plus the tile's mean insertion at each corner, less the
  hold uncertainty that the tile's check adds again. Into those pins the
  census counts 14 buffers, where release 1.2 had 500. The hand-off
  SDC writes the tile clock pins' arrivals for each corner.
- The top's ECO takes out hold buffers that keep 5 ps of hold to spare
  without their own delay, keeps 10 ps of setup in hand, and repairs the
  inputs' hold against a mean 20 ps earlier than the top's, since the top's
  mean now lies 17 ps after the whole block's at FF.
- The tile's flow times its chain outputs against the 32 ps that sign-off
  checks, and keeps no hold margin after global routing.
- The top's flops and clock gates stay off SLVT.
- `make boundary-slack` gives setup and hold on both sides of the SRAM,
  input-port and chain-driver boundaries, before and after in
  [runs/clock_boundaries.rst](runs/clock_boundaries.rst). The rise of the top's
  hold buffers between two builds of release 1.2 is explained in
  [runs/census_rise.rst](runs/census_rise.rst).

The top's hold buffers went from 2,222 to 782, and its cell area from
5,506.0 to 5,458.9 um2. Per cycle at TT the top draws 107.4 pJ (107.5) and the
tile 2.273 pJ (2.278). The findings of the review of release 1.2 are closed
([doc/design_review.rst](doc/design_review.rst), Release 1.2 review).
Nothing is open: `signoff/pending` holds no row, and no check fails.

Left as they are, and listed so that they are not lost:
the top carries 782 hold buffers, 461 of them behind its input ports,
whose 0 ps minimum budget is promised to the chip and which the ECO repairs
against a mean 20 ps early for flat timing, and 223 on scan hops between
clock leaves; in this placement all eight SRAMs hang on one upper net of the
register tree (R20 of the design review's Release 1.3 table, left for a
later release of the base, since the ECO keeps the base's scripts), whose wire moves the top's mean 13 ps later at FF and widens
the top's clock spread to 75 ps at SS (41.5 ps in release 1.2), inside the
100 ps target, and the top's setup at SS is +17.1 ps (+23.5); the layout
tool's hold repair pads ends that already meet hold whenever some end
misses, and the ECO takes such buffers out afterwards instead of stopping
the padding; the top's constraints state the tile's mean insertion at each
corner as figures of the tile's sign-off (commit e374528), which the tile
insertion check now measures on the tile of every build (R19; 175.826,
128.940 and 102.580 ps on release 1.3's tile), and the flow, which loads
both corners at once, takes the fast corner's figure; the tile's hold at SS is +4.9 ps on
`scan_in[1]`, which the padding after global routing used to cover, and 8
of its 11 hold buffers sit on chain outputs; the scan inputs' setup outside
shift mode is left out by an exception, and the shift setup from a scan port
into a tile (+1.71 ns) is judged against the tile's half-period budget; four
mutant survivors at each level change nothing at the top's ports
([runs/mutants.rst](runs/mutants.rst)). Pictures of both routed layouts are in
[doc/pictures](doc/pictures) (`make doc-picture`), drawn from the clean run's
build.

Known limits of what was checked: timing at the top rests on the tile's
Liberty views and on the SRAM's typical-only view, so the top's slacks are
estimates; sign-off counts each SRAM at its Liberty power plus the 3 mW of the
limits (9.2 mW), which is pessimistic for the IR drop; DRC, as sign-off runs
it on ASAP7, checks a fifth of each die's 10 um windows (171 of 855 at the
top), drawn with more weight where the wires are dense.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD, Yosys, Verilator, Python 3, ImageMagick (for `make doc-picture`) and the
machine's sign-off command `signoff`, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | what CI runs, about 20 minutes: model tests, testbench with coverage and mutants at both levels and on the ECO's patched copy, the tile and the top through placement, equivalence of the placed tile, early sign-off and the floorplan targets |
| `make bench` | the testbench and the design checks at both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | both levels through placement |
| `make signoff` | every level from RTL to GDS with the top's ECO stage and the strip mask ECO, the sign-off of the tile, release 1.3's top and the ECO build with every check, the floorplan check, the project's own checks of both top builds and their hold-buffer census; it fails at the end if any of them failed |
| `make hold-census` | the hold buffers of both routed netlists by class |
| `make boundary-slack` | setup and hold on both sides of the top's SRAM, input-port and chain-driver boundaries, with the clock arrivals on each side |
| `make views` | the hand-off views in `build/handoff`, with a manifest and the check of the timing models' arcs |
| `make handoff-timing` | the hand-off SDC of each mode against sign-off's slacks at SS, TT and FF, then the functional SDC at the chip's 888.8 ps against the 800 ps functional runs |
| `make top-eco` | the top's ECO stage on its routed layout, which sign-off judges |
| `make strip-mask-copy` | the patched copy of the RTL, model and testbench in `build/strip_mask/src` |
| `make strip-mask-eco` | the strip mask ECO on release 1.3's signed-off top: patched synthesis, patch, placement, scan, repair and routing, with the patch and reroute reports and the pictures |
| `make strip-mask-checks`, `make strip-mask-census` | the project's checks and the hold-buffer census of the ECO build |
| `make views-strip-mask`, `make handoff-timing-strip-mask` | the hand-off of the ECO build in `build/handoff_strip_mask`, and its SDC against the ECO's sign-off |
| `make doc-picture` | the pictures of both routed layouts in `doc/pictures` |

`build/` holds everything that is built and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface description, the design review and the integration notes |
| `rtl/`, `sim/` | the RTL, one module per file, and the SRAM's simulation model |
| `model/`, `tests/cases/`, `tb/` | the reference model, the cases it generates and the self-checking testbench |
| `constraints/` | the constraints of each level, by mode |
| `flow/` | floorplan, pins, power grid, scan (swap, stitch, and restitch by clock leaf), clock tree, routing and ECO scripts of each level |
| `eco/` | the strip mask ECO: the RTL, model and test patches, release 1.5's patch of the copy's bench (`two_ends.patch`), the ECO's design file and its make rules |
| `scripts/` | the project's own checks (floorplan targets, scan shift, flat timing, SLVT share, IR split), the hold-buffer census and the hand-off SDC and manifest |
| `signoff/` | the sign-off configuration of each level, the specification's limits and the pending list |
| `runs/` | the run table, records of the runs that decided something, and `signoff.csv` |
| `tools/` | everything that names a particular tool |

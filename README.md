# Abelia-SC

Abelia-SC is the phi-road electron superclusterer of an endcap calorimeter
trigger ASIC. For each event of up to 256 clusters in eight r/z strips it picks
up to sixteen seeds, claims the satellites that fall inside each seed's phi road
and sends one supercluster word per seed, with its energy and energy-weighted
phi. It is built on ASAP7 at 1.125 GHz as sixteen hardened road tiles
(`road_tile`) under a top level (`abelia_sc`) that holds eight strip SRAMs.

![Routed top level: the west column with the SRAMs and the top's logic, and two rows of eight tiles](doc/pictures/abelia_sc_routed.png)

## Targets and results

Every figure below comes from one clean run of `make signoff` at commit
be5cb49, from an empty build folder, with both levels built from RTL to GDS,
the top's ECO stage, sign-off of both levels with every check, and the
project's own checks ([runs/release_1_1.rst](runs/release_1_1.rst)).
Figures that rest on the tile's views or on the SRAM's typical-only view are
estimates. Release 1.0's figures, in parentheses or named as such, come from
its clean run at commit 9c689e3 ([runs/clean_signoff.rst](runs/clean_signoff.rst)).

| Target | Required | Measured | Check |
|---|---|---|---|
| Clock, functional | 888.8 ps at SS (0.63 V, 100 C), uncertainty 27/8 ps, 5% OCV | setup +25.5 ps (tile), +36.1 ps (top), +25.5 ps flat | sign-off of each level; flat timing |
| Hold | met at FF and SS | at FF: +10.9 ps (tile), +10.1 ps (top), +9.0 ps flat | sign-off of each level; flat timing |
| Scan shift mode | 100 MHz | setup +4.66 ns (tile), +6.15 ns (top); all 40 chains shift through | sign-off; scan shift |
| Clock insertion, every flop | 595 ps at most | 361.2 ps at SS, 226.9 ps at FF | flat timing |
| Clock skew, every flop | 100 ps at most | 50.2 ps at SS, 26.2 ps at FF | flat timing |
| Port registers of neighbouring tiles | within 20 ps | within 1.5 ps at SS, 1.1 ps at FF | top clock report (`make top-eco`) |
| Accumulate loop, every tile instance | closes in one cycle, within the insertion cap | +37.8 ps at SS, +400.0 ps at FF, in each of the 16 instances | flat timing, per-instance report |
| Chain inputs of every tile instance | no earlier than the tile's 35 ps budget; hold met | 44.9 ps at FF at the least (51.2 ps from a neighbouring tile); hold at least +32.5 ps | flat timing, per-instance report |
| Port budgets | 400 ps in, 355 ps out, from the mean arrival | met against the mean of the top's registers (sign-off) and of every flop (flat) | sign-off `sdc`, `slack` |
| Throughput | one event per 48 cycles | 48 cycles | testbench, `FIGURE interval_cycles` |
| Latency | 180 cycles at most | 167 cycles, worst over all runs | testbench, `FIGURE latency_cycles` |
| Tile hop | 4 cycles at most | 3 cycles | specification, testbench |
| Tile outline | aspect 1:2.5, 58% utilization, M1 to M5, 2,950 um2 at most | 34.29 x 85.86 um, 2,944 um2 (2.50), 58% at the floorplan, 61.5% after repair | floorplan check, sign-off `goals` |
| Top outline | 83,000 um2 at most | 443.0 x 186.3 um, 82,534 um2 | sign-off `goals` |
| Top channels | 12 um at most | 10.06 um between tiles, 10.27 um between rows | floorplan check |
| Top pins and layers | clusters south, superclusters north, signals M1 to M7, power M8 and M9 | as required | floorplan check, sign-off `routing` |
| SLVT share | 32% of cells at most, each partition | 7.5% (tile), 3.8% (top) | SLVT share |
| Static IR drop | 2.5% per rail (top 1.7%, tile 0.8%), 3 mW per SRAM | VDD 1.30% + 0.31%, VSS 1.46% + 0.29% | sign-off `ir`; IR split |
| Cells | tile 21,000, top 34,000 (the specification's limits) | tile 10,177, top 21,266 synthesized (with the tiles as cells) | sign-off `size` |
| Hold buffers (release 1.1) | tile 150, top 2,500, whole block 5,000 at most | tile 30, top 2,239, block 2,719 (13,754 in release 1.0) | `make hold-census` |
| Power and cell area (release 1.1) | below release 1.0 at each level | tile 2.519 mW and 1,708.7 um2 (2.587, 1,768.6), top 122.5 mW and 5,434.7 um2 (124.1, 5,649.8) | sign-off `power`, `size` |
| Sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels (tile 27 checks, top 29 checks with DRC) | `signoff run` |

The tile is planned at the first synthesis' 10,502 cells, and the
specification's limit of 21,000 cells is twice it; the requirements' 23,000
assumed the whole cluster word on the chain, and the chain carries only the
35 bits of each lane that a tile reads (*Abelia-SC specification*,
Floorplan). Nothing was padded.

## Status

This is release 1.1 ([doc/releases.rst](doc/releases.rst)), whose figures
come from commit be5cb49. Both levels are signed off in one run: SIGNOFF
PASS for the tile and for the top, DRC included, and every project check
passes (the floorplan and scan targets, the scan shift through all 40 chains,
the four-state reset simulation, flat timing at SS and FF, the SLVT share and
the IR split). Sign-off's release run (`signoff run
--release`) passed at both levels on the same build at commit 065c232, whose
design files equal those of be5cb49 (tile 28 checks, top 30). The hand-off views, with the top's SDC by
mode and the per-instance report, are described in the
[integration notes](doc/integration.rst).

Release 1.1 recovers the hold buffers of release 1.0 (13,754 in the whole
block, now 2,719) with constraints, scan stitching and flow settings, and
leaves the RTL as it was ([runs/release_1_1.rst](runs/release_1_1.rst)):

- The tile's chain inputs have a minimum input budget of 35 ps after the
  mean clock arrival, derived from flat timing at FF. The 511 hold buffers
  behind them are gone, and flat timing now checks every chain input of
  every instance against the budget.
- The scan chains of both levels are restitched after the clock tree, one
  clock leaf at a time, so that 1,840 of the tile's 1,969 hops and 8,056 of
  the top's 9,156 share a leaf (1,092 and 2,808 before).
- Hold repair at the top may use the kit's RVT delay cells.
- The hand-off shift SDC leaves `scan_en` free, so that a timer reading the
  kit's own libraries clocks every register. On the clean run's build, `make handoff-timing` matches sign-off
  to 0.001 ps in both modes at SS, TT and FF, and the pending row of
  release 1.0 is gone.
- `make hold-census` counts the hold buffers of both levels by class.

Power at TT fell from 2.587 to 2.519 mW (tile) and from 124.1 to 122.5 mW
(top, with its macros), and cell area from 1,768.6 to 1,708.7 um2 and from
5,649.8 to 5,434.7 um2. Worst setup rose at every level. Nothing is open:
`signoff/pending` holds no row.

Left as they are, and listed so that they are not lost: the top still
carries 764 hold buffers on scan hops between clock leaves, 539 behind its
input ports (whose 0 ps minimum budget is promised to the chip) and 609 at
the SRAM inputs; the inputs that the top drives into the tiles meet the
tiles' 35 ps budget only through the top's hold repair against the tile's
view (44.9 ps at the least), which flat timing checks; the SLVT check notes
2 flops or clock gates on SLVT in the top, which the leakage plan keeps to
LVT and RVT; four mutant survivors at each level change nothing at the
top's ports ([runs/mutants.rst](runs/mutants.rst)). Pictures of both routed
layouts are in [doc/pictures](doc/pictures) (`make doc-picture`), drawn from
the clean run's build.

Known limits of what was checked: timing at the top rests on the tile's
Liberty views and on the SRAM's typical-only view, so the top's slacks are
estimates; sign-off counts each SRAM at its Liberty power plus the 3 mW of the
limits (9.2 mW), which is pessimistic for the IR drop; DRC, as sign-off runs
it on ASAP7, checks a fifth of each die's 10 um windows (171 of 855 at the
top), drawn with more weight where the wires are dense. The RTL is frozen at
commit 8f2e1e0.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD, Yosys, Verilator, Python 3, ImageMagick (for `make doc-picture`) and the
machine's sign-off command `signoff`, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | what CI runs, about 20 minutes: model tests, testbench with coverage and mutants at both levels, the tile and the top through placement, equivalence of the placed tile, early sign-off and the floorplan targets |
| `make bench` | the testbench and the design checks at both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | both levels through placement |
| `make signoff` | every level from RTL to GDS with the top's ECO stage, the sign-off of each with every check, the floorplan check, the project's own checks and the hold-buffer census; it fails at the end if any of them failed |
| `make hold-census` | the hold buffers of both routed netlists by class |
| `make views` | the hand-off views in `build/handoff`, with a manifest |
| `make handoff-timing` | the hand-off SDC of each mode against sign-off's slacks at SS, TT and FF, then the functional SDC at the chip's 888.8 ps against the 800 ps functional runs |
| `make top-eco` | the top's ECO stage on its routed layout, which sign-off judges |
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
| `scripts/` | the project's own checks (floorplan targets, scan shift, flat timing, SLVT share, IR split), the hold-buffer census and the hand-off SDC and manifest |
| `signoff/` | the sign-off configuration of each level, the specification's limits and the pending list |
| `runs/` | the run table, records of the runs that decided something, and `signoff.csv` |
| `tools/` | everything that names a particular tool |

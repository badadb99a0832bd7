# Abelia-SC

Abelia-SC is the phi-road electron superclusterer of an endcap calorimeter
trigger ASIC. For each event of up to 256 clusters in eight r/z strips it picks
up to sixteen seeds, claims the satellites that fall inside each seed's phi road
and sends one supercluster word per seed, with its energy and energy-weighted
phi. It runs at 1.125 GHz and is built on ASAP7 as a 1.25 GHz grade, with sixteen hardened road tiles
(`road_tile`) under a top level (`abelia_sc`) that holds eight strip SRAMs.

![Routed top level: the west column with the SRAMs and the top's logic, and two rows of eight tiles](doc/pictures/abelia_sc_routed.png)

## Targets and results

Every figure below comes from one clean run of `make signoff` at commit
4334c57, from an empty build folder, with both levels built from RTL to GDS,
the top's ECO stage, sign-off of both levels with every check, and the
project's own checks ([runs/release_1_2.rst](runs/release_1_2.rst)).
Figures that rest on the tile's views or on the SRAM's typical-only view are
estimates. Release 1.1's figures, in parentheses, come from its clean run at
commit be5cb49 ([runs/release_1_1.rst](runs/release_1_1.rst)).

| Target | Required | Measured | Check |
|---|---|---|---|
| Clock, functional (speed grade) | 800 ps at SS (0.63 V, 100 C), uncertainty 27/8 ps, 5% OCV; the chip runs 888.8 ps | setup +18.4 ps (tile), +23.5 ps (top), +18.4 ps flat | sign-off of each level; flat timing |
| Hold | met at FF and SS | at FF: +10.4 ps (tile), +7.2 ps (top), +7.2 ps flat | sign-off of each level; flat timing |
| Scan shift mode | 100 MHz | setup +4.68 ns (tile), +1.60 ns (top); all 40 chains shift through | sign-off; scan shift |
| Clock insertion, every flop | 595 ps at most | 362.6 ps at SS, 224.4 ps at FF | flat timing |
| Clock skew, every flop | 100 ps at most | 41.5 ps at SS, 24.3 ps at FF | flat timing |
| Port registers of neighbouring tiles | within 20 ps | within 1.4 ps at SS, 1.1 ps at FF | top clock report (`make top-eco`) |
| Accumulate loop, every tile instance | closes in one cycle, within the insertion cap | +22.2 ps at SS, +354.5 ps at FF, in each of the 16 instances | flat timing, per-instance report |
| Chain budgets | tile inputs no earlier than 35 ps, tile outputs no earlier than 32 ps plus 8 ps of uncertainty, the inputs that the top drives no earlier than 35 ps | met at both levels; the earliest chain input arrives 54.0 ps after its tile's mean at FF, 81.9 ps for those that the top drives | sign-off `slack` of each level; flat timing |
| Port budgets | 400 ps in, 355 ps out, from the mean arrival; half the period at the tile | met against the mean of the top's registers (sign-off) and of every flop (flat) | sign-off `sdc`, `slack` |
| Throughput | one event per 48 cycles | 48 cycles | testbench, `FIGURE interval_cycles` |
| Latency | 180 cycles at most | 167 cycles, worst over all runs | testbench, `FIGURE latency_cycles` |
| Tile hop | 4 cycles at most | 3 cycles | specification, testbench |
| Tile outline | aspect 1:2.5, 58% utilization, M1 to M5, 2,950 um2 at most | 34.29 x 85.86 um, 2,944 um2 (2.50), 58% at the floorplan, 63.2% after repair (61.5%) | floorplan check, sign-off `goals` |
| Top outline | 83,000 um2 at most | 443.0 x 186.3 um, 82,534 um2 | sign-off `goals` |
| Top channels | 12 um at most | 10.06 um between tiles, 10.27 um between rows | floorplan check |
| Top pins and layers | clusters south, superclusters north, signals M1 to M7, power M8 and M9 | as required; each tile pair's scan inputs beside its even tile | floorplan check, sign-off `routing` |
| SLVT share | 32% of cells at most, each partition | 10.4% (tile), 4.2% (top) | SLVT share |
| Static IR drop | 2.5% per rail (top 1.7%, tile 0.8%), 3 mW per SRAM | VDD 1.40% + 0.39%, VSS 1.57% + 0.37% | sign-off `ir`; IR split |
| Cells | tile 21,000, top 34,000 (the specification's limits) | tile 10,683 (10,177), top 21,783 (21,266) synthesized (with the tiles as cells) | sign-off `size` |
| Hold buffers | tile 150, top 2,500, whole block 5,000 at most | tile 22, top 2,222, block 2,574 (30, 2,239, 2,719) | `make hold-census` |
| Sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels (tile 27 checks, top 29 checks with DRC) | `signoff run` |

The tile is planned at the first synthesis' 10,502 cells, and the
specification's limit of 21,000 cells is twice it; the requirements' 23,000
assumed the whole cluster word on the chain, and the chain carries only the
35 bits of each lane that a tile reads (*Abelia-SC specification*,
Floorplan). Nothing was padded.

## Status

This is release 1.2 ([doc/releases.rst](doc/releases.rst)), a 1.25 GHz speed
grade of release 1.1, whose figures come from commit 4334c57. Both levels
are signed off at 800 ps in one run: SIGNOFF PASS for the tile and for the
top, DRC included, and every project check passes (the floorplan and scan
targets, the scan shift through all 40 chains, the four-state reset
simulation, flat timing at SS and FF, the SLVT share and the IR split) with
the hold-buffer census. Sign-off's release run (`signoff run --release`) passed at both levels on the
same build: the tile with 28 checks at commit 4334c57, with the run's own
`runs/signoff.csv`, which commit 332be8b records, and the top with 30 checks
at commit 332be8b, whose design files equal those of 4334c57. The hand-off views, with the top's SDC by
mode at 800 ps and at the chip's 888.8 ps, the scan chain files and the
per-instance report, are described in the
[integration notes](doc/integration.rst).

What changed since release 1.1 ([runs/release_1_2.rst](runs/release_1_2.rst)):

- The functional period is 800 ps at both levels, and the design
  descriptions' `target_ns` states it. Synthesis and the flow's repair,
  which may use SLVT, closed both levels. No RTL change was needed, and the
  RTL stays frozen at commit 8f2e1e0.
- Each tile pair's scan inputs sit beside the tile that they enter, since
  from the column's foot the path to tile 8 missed 800 ps.
- The chain budgets are held at both ends. The tile's chain outputs change
  no earlier than 32 ps after its mean clock arrival, plus the 8 ps of hold
  uncertainty, and the top holds the chain inputs that it drives into the
  tiles to the tile's 35 ps. Each level's sign-off holds its end, and flat
  timing checks every chain input.
- The top's hold repair runs only after the clock tree and keeps no margin
  after global routing; the ECO repairs hold on extracted wires.
- `make views` writes the scan chains of both levels as DEF `SCANCHAINS`
  and as tables, and the functional SDC at 888.8 ps; `make handoff-timing`
  times the views with it.

Power at TT rose with the clock: the tile from 2.519 to 2.847 mW and the top
from 122.5 to 134.4 mW; per cycle, the tile's energy went from 2.239 to
2.278 pJ and the top's from 108.9 to 107.5 pJ. The findings of the review of
release 1.1 are closed ([doc/design_review.rst](doc/design_review.rst),
Release 1.1 review). Nothing is open: `signoff/pending` holds no row, and no
check fails.

Left as they are, and listed so that they are not lost: the top carries 2,222 hold buffers, 410
on scan hops between clock leaves, 450 behind its input ports (whose 0 ps
minimum budget is promised to the chip), 658 at the SRAM inputs and 500 on
the chain inputs that it drives into the tiles; the tile's chain-output
budget is held by sign-off, while the flow repairs against 0 ps, since its
repair padded every output that met the budget; the top's budgets on the
tile pins count from the top's registers' mean, which flat timing checks
against each tile's own; the scan inputs' setup outside shift mode is left
out by an exception, and the shift setup from a scan port into a tile
(+1.60 ns) is now judged against the tile's half-period budget; the SLVT
check notes 5 flops or clock gates on SLVT in the top, which the leakage
plan keeps to LVT and RVT; four mutant survivors at each level change
nothing at the top's ports ([runs/mutants.rst](runs/mutants.rst)). Pictures
of both routed layouts are in [doc/pictures](doc/pictures) (`make
doc-picture`), drawn from the clean run's build.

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

# Abelia-SC

Abelia-SC is the phi-road electron superclusterer of an endcap calorimeter
trigger ASIC. For each event of up to 256 clusters in eight r/z strips it picks
up to sixteen seeds, claims the satellites that fall inside each seed's phi road
and sends one supercluster word per seed, with its energy and energy-weighted
phi. It is built on ASAP7 at 1.125 GHz as sixteen hardened road tiles
(`road_tile`) under a top level (`abelia_sc`) that holds eight strip SRAMs.

![Routed top level: the west column with the SRAMs and the top's logic, and two rows of eight tiles](doc/pictures/abelia_sc_routed.png)

## Targets and results

Figures come from the runs named in the last column, whose commits are in
[runs/README.rst](runs/README.rst): the tile's sign-off used RTL 8f2e1e0 and
flow 8a321c3, the top's routed layout flow 5058af2 and its ECO stage and
final sign-off 7cbfcad, flat timing de7b059, and the testbench figures come
from commit 81d1520. Figures that rest on the tile's views or on
the SRAM's typical-only view are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, functional | 888.8 ps at SS (0.63 V, 100 C), uncertainty 27/8 ps, 5% OCV | setup +20.5 ps (tile), +17.0 ps (top); +20.5 ps flat | sign-off of each level; `scripts/flat_timing.tcl` |
| Hold | met at FF and SS | at FF: +6.5 ps (tile), +7.8 ps (top), +5.3 ps flat | sign-off of each level; `scripts/flat_timing.tcl` |
| Scan shift mode | 100 MHz | setup +4.67 ns (tile), +6.00 ns (top); all 40 chains shift through | sign-off; `scripts/scan_shift.tcl` |
| Clock insertion, every flop | 595 ps at most | 371.2 ps at SS, 234.0 ps at FF | `scripts/flat_timing.tcl` |
| Clock skew, every flop | 100 ps at most | 47.8 ps at SS, 34.6 ps at FF | `scripts/flat_timing.tcl` |
| Port registers of neighbouring tiles | within 20 ps | within 0.6 ps at SS, 0.4 ps at FF | top clock report (`make top-eco`) |
| Accumulate loop, every tile | closes in one cycle | +43.0 ps at SS in every tile | `scripts/flat_timing.tcl` |
| Port budgets | 400 ps in, 355 ps out, from the mean arrival | met against the mean of the top's registers (sign-off) and of every flop (flat) | sign-off `sdc`, `slack` |
| Throughput | one event per 48 cycles | 48 cycles | testbench, `FIGURE interval_cycles` |
| Latency | 180 cycles at most | 167 cycles, worst over all runs | testbench, `FIGURE latency_cycles` |
| Tile hop | 4 cycles at most | 3 cycles | specification, testbench |
| Tile outline | aspect 1:2.5, 58% utilization, M1 to M5 | 34.29 x 85.86 um (2.50), 58% at the floorplan, 63.6% after repair | `scripts/check_floorplan.tcl`, sign-off |
| Top channels | 12 um at most | 10.06 um between tiles, 10.27 um between rows | `scripts/check_floorplan.tcl` |
| Top pins and layers | clusters south, superclusters north, signals M1 to M7, power M8 and M9 | as required | `scripts/check_floorplan.tcl`, sign-off `routing` |
| SLVT share | 32% of cells at most, each partition | 8.1% (tile), 6.2% (top) | `scripts/slvt_share.tcl` |
| Static IR drop | 2.5% per rail (top 1.7%, tile 0.8%), 3 mW per SRAM | VDD 1.30% + 0.32%, VSS 1.46% + 0.29% | sign-off `ir`; `scripts/ir_split.py` |
| Cells | tile about 23,000, top about 17,000 | tile 10,177, top 21,139 synthesized (with the tiles as cells) | sign-off `size` |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels (tile 26 checks, top 29 checks with DRC) | `signoff run` |

The tile came out at less than half the planned cell count. Its chain carries
only the 35 bits of each lane that a tile reads and one multiplier per lane
serves both signs; the lane count stays at eight, which the latency needs, and
the floorplan was sized from the real area (*Abelia-SC specification*,
Floorplan). The specification's limits name a planned size of 46,000 cells
for the tile and 34,000 for the top, twice the requirements' figures; both
levels are well inside either.

## Status

Both levels are signed off: SIGNOFF PASS for the tile
([runs/tile_signoff.rst](runs/tile_signoff.rst)) and for the top, DRC
included ([runs/top_eco.rst](runs/top_eco.rst)). Nothing stands on a
pending list. The top's routed layout first passed as it came from the router
([runs/top_signoff.rst](runs/top_signoff.rst)), but flat timing, which counts
the port budgets from the mean clock arrival over every flop of the block,
the tiles' included, found the cluster inputs 4.4 ps short of hold at FF. An
ECO stage on the routed top (`make top-eco`) repaired the inputs' hold
against a mean 15 ps earlier than the top's own, with 150 hold buffers, and
the whole sign-off was run again on its layout.

Open: no target and no check. Left as they are, and listed here so that they
are not lost: the ECO's buffers moved the top's worst setup from +25.6 ps to
+17.0 ps (input paths from `sc_ready` and `cl_data`); the hand-off netlists
hold 592 hold buffers in the tile, many of them behind its chain inputs,
whose minimum input budget is 0 ps, and 4,282 in the top; four mutant survivors at
each level change nothing at the top's ports ([runs/mutants.rst](runs/mutants.rst)).
Pictures of both routed layouts are in [doc/pictures](doc/pictures)
(`make doc-picture`).

The project's own checks pass on the final layouts: the floorplan and scan
targets, the scan shift through all 40 chains, the four-state reset
simulation, flat timing across the hierarchy, the SLVT share and the IR split
([scripts/README.rst](scripts/README.rst)). The RTL is frozen at commit
8f2e1e0.

Known limits of what was checked: timing at the top rests on the tile's
Liberty views and on the SRAM's typical-only view, so the top's slacks are
estimates; sign-off counts each SRAM at its Liberty power plus the 3 mW of the
limits (9.2 mW), which is pessimistic for the IR drop; DRC, as sign-off runs
it on ASAP7, checks a fifth of each die's 10 um windows (171 of 855 at the
top), drawn with more weight where the wires are dense; a second draw on the
top passed as well, and the two covered about 235 windows.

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
| `make signoff` | every level from RTL to GDS, the sign-off of each, and the project's own checks |
| `make views` | the hand-off views in `build/handoff` |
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
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts of each level |
| `scripts/` | the project's own checks: floorplan targets, scan shift, four-state reset, flat timing, SLVT share |
| `signoff/` | the sign-off configuration of each level, the specification's limits and the pending list |
| `runs/` | the run table, records of the runs that decided something, and `signoff.csv` |
| `tools/` | everything that names a particular tool |

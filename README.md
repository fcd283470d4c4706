# Tupungato-WSI

Tupungato-WSI is the weight-streaming ingress tile of a wafer-scale
training engine, built in ASAP7 for 1.0 GHz at the SS corner. Eight
hardened slices each terminate one edge link of 320-bit flits, check the
payload CRC-32, stamp a sequence number for each of 16 streams, stage up
to 128 flits in five 128 x 64 register-file macros and drive one fabric
row through an elastic buffer and two output stations. A flat spine
between slices 3 and 4 holds the group release merge, the March C-
controller for all 40 macros and the register port.

<img src="doc/tile_layout.png" width="150" alt="Routed tile, M2 to M7">

The routed tile of release 1.3, M2 to M7 (`make readme-picture`):
slices 0 to 3 upright above the spine, 4 to 7 mirrored below it, spine
buses on M7 over the west third.

## Releases

| Release | Built from commit | Record | Content |
|---|---|---|---|
| 1.0 | 802c03d | `runs/release-1.0.rst` | the first release of both levels |
| 1.1 | 0bc4c2b | `runs/release-1.1.rst` | 1.0 with the credit overrun rule, as an ECO on the 1.0 layouts |
| 1.2 | f9ef822 | `runs/release-1.2.rst` | the overrun rule in the RTL, both levels laid out again with fewer hold buffers and a shorter clock |
| 1.3 | 4cff6c3 | `runs/release-1.3.rst` | both levels laid out again with spare cells, and a metal-only ECO stage proven by one drill a level |

A flit that a link partner sends without credit, when the staging
buffer has no entry for it, is discarded and flagged in `OVERRUN`, bit
17 of each slice's `STATUS` register (write one to clear). Release 1.1
made this change as an ECO on the released layouts. From release 1.2 it
is part of the RTL, the reference model and the bench. Each level's
functional ECO stage stays as the flow's method for late changes (`make
functional-eco-slice`).

Release 1.2 lays out both levels again on the same outlines, pins, pin
order, macro places and grid. The slice's macros are clocked about 30 ps
ahead of the mean arrival at FF, its hold repair pads only missed
endpoints, with delay cells and a 10 ps margin, and its tree is built of
stronger cells. The tile's trunk stays inside the spine's fence, its far
legs have one repeater each, and the clock balance takes the earliest
target within 4 ps. The Power and area recovery record
(`runs/recovery.rst`) gives each cause, fix and trial.

Release 1.3 lays out both levels again with spare cells: 270 in each
slice, in 15 clusters, and 216 at the tile level, in six clusters among
the spine's registers and 51 groups of an inverter and a buffer along
the channels and pin columns. A fix found after the base layers are
made is made by the metal-only ECO stage (`make metal-eco-slice
METAL_ECO=FOLDER`, `metal-eco-tile`), which wires named spares and
routes only the changed nets, holding every other wire. Two drills prove
it and are not released: `STATUS` bit 18 `CRC_SEEN` on the slice
(`eco/crc-seen`) and `GROUP_MAP` bit 31 `MAP_LOCK` on the tile
(`eco/map-lock`). The design specification gives the plan in sections
15 and 16, and the Spare cells and drills record (`runs/spare-cells.rst`)
the results.

An earlier release is rebuilt by checking out its commit into a clean
tree and running `make signoff` and `make handoff` there. The rebuild
is checked by comparing `build/handoff/*/SHA256SUMS` with the sums in
the release's record.

## Targets and results

Release 1.3 was built from a clean checkout of commit 4cff6c3 by `make
signoff` and `make handoff` (runs/release-1.3.rst). Both levels and both
drills gave SIGNOFF PASS under the release bars, and flat timing and
every own check passed. Every figure below comes from that run and its
own checks, or from the bench that it ran, but for the hold buffer
counts, which `make layout-cells` read on the build of commit 6d8e0f1,
whose layouts the release run rebuilt byte for byte. Spares and their
tie cells are left out of every cell and hold buffer count.

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| core_clk setup, SS with 5% OCV, all modes | 1.0 GHz, slack >= 0 | slice +179.8 ps, tile +84.5 ps | slice +170.8 ps, tile +87.4 ps |
| Hold, SS, TT and FF, all modes | slack >= 0 | slice +7.5 ps, tile +6.2 ps (both at FF) | slice +3.8 ps, tile +2.2 ps |
| Flat timing of both levels, all modes | slack >= 0 | setup +85.3 ps (SS), hold +10.1 ps (FF) | +90.9 ps, +8.5 ps |
| Mean clock arrival, spine and slices | within 15 ps (own bound) | 10.3 ps at SS, 10.0 ps at FF | 6.5 ps, 12.8 ps |
| Credit overrun | discarded and flagged | 11 of 11 cases pass | the same |
| Throughput | 1,000 flits in 1,000 cycles a slice | 1,000 at depths 2, 4 and 6 | the same |
| West-to-east latency | at most 12 cycles | 9 | 9 |
| Memory test | all 40 macros, at most 3,000 cycles | 1,299 cycles, planted faults found | the same |
| Collars beside their macros | within 12 um (own bound) | 4.8 to 5.4 um | 4.8 to 5.4 um |
| Scan chains | at most 600 flops, within 10% | 113 chains of 343 to 349 (1.7%), spare flops on none | the same |
| Slice utilization at RTL freeze | 53% | 54.8% placed, spares apart (0.46 points more with them) | 54.8% |
| SLVT share | at most 35% | slice 0.6%, tile level 6.5%, whole tile 1.1% | 0.4%, 6.2%, 0.9% |
| Static IR drop | slice 0.5%, tile 2.5% of 0.7 V | slice 0.43%, tile 2.24% | slice 0.43%, tile 2.24% |
| Coverage | 90% lines and branches | 100% and 100% | the same |
| Mutants | 85% all, 70% control | slice 100% and 95%, tile 96.7% and 100% | the same |
| Spare cells | about 2%, at least 1.5% of each level's cells | slice 270 (1.95%), tile level 216 (2.09%) | none |
| Spare reach | every flop within 30 um of a complete cluster, every cell within 40 um of a spare inverter and buffer (own bounds) | flop 26.1 and 14.9 um, cell 24.2 and 38.0 um (slice, tile) | none |
| Drills, metal only | SIGNOFF PASS, frozen base layers | both pass, no cell added or moved | none |

The bounds that release 1.3 keeps from release 1.2 are given below.
Power is at the TT workload and excludes the macros.

| Figure | Release 1.2 | Bound for 1.3 | Release 1.3 |
|---|---|---|---|
| Setup slack: slice, tile, flat | +170.8, +87.4, +90.9 ps | at least +120.1, +31.9, +44.1 ps | +179.8, +84.5, +85.3 ps |
| Hold slack, every corner and mode | +3.8, +2.2, +8.5 ps | >= 0 | +7.5, +6.2, +10.1 ps |
| Slice hold buffers | 391 | at most 1,000 | 472 |
| Tile level hold buffers | 54 | at most 400 | 235 |
| core_clk mean register arrival, SS | 392.4 ps | at most 400 ps | 367.1 ps |
| Arrival spread, SS and FF | 6.5, 12.8 ps | within 15 ps | 10.3, 10.0 ps |
| Slice logic power | 10.46 mW | at most 10.6 mW | 10.45 mW |
| Whole tile logic power | 87.5 mW | at most 88.5 mW | 87.5 mW |

The slice's worst setup path is `receiver.flit[224]` into the CRC's
`checking.partial[110]`. The tile's worst setup path, +84.5 ps at SS,
is slice 0's `merge_announce` into the merge's `credit_count_q[5]`. The
drills and their results are in the Spare cells and drills record,
section 5.

The cell counts against the requirements' estimate and the corrected
plan of the design specification (Sizes) are given below. The flops
match the estimate, and the cells around them came out fewer.

| Level | Estimate | Corrected plan | Release 1.3 | Spares and ties | Release 1.2 |
|---|---|---|---|---|---|
| Slice | 24,000 | 13,800 | 13,881 | 270 and 30 | 13,789 |
| Tile level | 12,000 | 10,500 | 10,325 | 216 and 63 | 10,497 |
| Whole tile | 204,000 | 120,900 | 121,373 | 2,376 and 303 | 120,809 |

## Status

Closed: specification, interface specification and review table,
protocol models, RTL (frozen at commit c8f13a6, with the overrun rule
folded in for release 1.2) and reference model, self-checking bench with
coverage and mutants, constraints in three modes, both levels from
synthesis through an ECO stage to GDS with their spare cells, the
sign-off of both levels, the metal-only ECO stage with both drills
signed off, flat timing across both levels with the clock arrival table,
scan shift through every chain, the BIST and scan map with the collar
bound, the own target checks, the DRC draws' covered area, the bounds of
release 1.3, and the hand-offs of releases 1.0 to 1.3. There is no
`tb/pending`, and `signoff/pending` is empty.

Known weak points:

- The tile level's hold buffers rose from 54 to 235, 185 of them at the
  slices' pins: the earlier clock target leaves less hold at the
  `link_flit` inputs, whose budgets count from the mean arrival.
- The spread of the mean clock arrivals at SS is 10.3 ps, against
  6.5 ps in release 1.2. Legs 0 and 7 have too few pads to reach the
  target at FF, and the spine's tree and the far legs scale apart
  between the corners.
- A metal-only change cannot hold M1: every pin that it connects takes a
  new VIA12, and a released net that gains a pin is routed again in
  full, so the drills changed V1 to M5 (slice) and V1 to M6 (tile).
- The tile's farthest cell from a spare inverter is 38.0 um away,
  against the 40 um bound.
- The tile's IR drop treats each slice as point loads at its pins. No
  flat drop analysis with the slices' cells was run.
- Two mutants survive, both in release 1.0's logic: the slice's (no
  reset on the stamper's write enable) and the tile's (no reset on a
  slice's `merge_credit`). Each differs only at the first edge of a
  reset, which the interface specification holds for at least four
  cycles, and no bench run shows either of them.
- DRC runs on samples of windows, LVS by connectivity alone, and the
  staging macros are black boxes with a typical timing view. Six draws
  of the slice cover 85.8% of its die and 96.6% of its standard-cell
  area, and three draws of the tile 43.6% of its die and 96.0% of its
  cell area. The hand-off note lists every check that was and was not
  run.

## Use

The project needs:

- the `signoff` command (version 1.6d was used) on the `PATH`;
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, which
  defaults to `/opt/orfs/flow`;
- the tools named in `tools/README.rst`, which also says which tool runs
  each step and the versions used;
- the Debian packages `make`, `python3` and `patch` (`.ci/run` installs
  them), and `rumur` for `make model`;
- for the pictures alone, a Python with the `klayout` module, named by
  `PYTHON_EXE` (default `python3`).

`make signoff` took 93 minutes on 8 threads and fills about 11 GB, so
link `build/` to a roomy folder first if you like; every result rebuilds
from committed files, and a stage is redone only when the content of its
inputs changes. Run one make at a time in a build tree.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench with coverage and mutants, slice synthesis and placement, equivalence, early checks of both levels, depth, four-state and floorplan checks, and the drill cases |
| `make signoff` | both levels from a clean checkout through the ECO stage to GDS, both drills, the four sign-off runs under the release bars, and the own checks |
| `make handoff` | after `make signoff`: the hand-off of each level into `build/handoff/` |
| `make drc-draws` | after `make signoff`: further seeded DRC samples of both levels, with the area that all draws cover |
| `make metal-eco-slice METAL_ECO=FOLDER` | a metal-only change on the final slice's spares, in `build/FOLDER/slice` (`metal-eco-tile` for the tile); `make drills` builds both drills |
| `make drill-cases` | each drill's test on the released and the drilled sources |
| `make spare-report drill-pictures` | after `make signoff`: the spare lists and pictures, and the drills' changed nets |
| `make functional-eco-slice FUNCTIONAL_ECO_CHANGES=FILES` | a late change on the final slice, in `build/functional_eco` (`functional-eco-tile` judges the tile with its views) |
| `make view-changes VIEWS_BEFORE=DIR` | after `make signoff`: the slice's timing views against those in DIR |
| `tests/cases/overrun/run_cases.sh` | each overrun case alone on the committed sources |
| `make unit-sizes layout-cells` | cell counts by RTL unit and by what the layout added |
| `make hold-ports` | after `make signoff`: the slice's hold buffers by class and the port class by port |
| `make hold-gap` | after `make signoff`: the slice's hold slack lost from estimate to extraction, by class |
| `make macro-slack` | after `make signoff`: the macros' clock offsets and slack on both sides |
| `make model` | the protocol models (outside CI) |
| `make readme-picture` | after `make signoff`: the tile picture above |

The hand-off of each level holds its GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC for func, shift and mbist, pin order, the BIST
and scan map by macro and chain, the list of its spare cells, and a
SHA256SUMS file. The integration
notes say how each is made and what it assumes and, in section 9, what
each release changed for the integrator; doc/handoff.rst says what was
and was not run on the release build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the staging macro's simulation model |
| `tb/` | tile testbench and the scan shift bench |
| `formal/` | Murphi models of the link messages and release pipeline |
| `constraints/` | one SDC a level, mode by `SIGNOFF_MODE` |
| `flow/` | setup, floorplan, grid, placement, clock, routing and ECO scripts by level |
| `eco/` | change lists that the ECO stage applies, by level, and the drills' patches and change files |
| `designs/` | the design descriptions of the slice and the drills, which their sign-off configurations name |
| `tests/` | test inputs: the overrun cases, the planted faults, the drills' script and the own checks' bad inputs |
| `scripts/` | own checks, reports and pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models, integration notes, hand-off note, release notes |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis and equivalence scripts, router hooks |

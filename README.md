# Tupungato-WSI

Tupungato-WSI is the weight-streaming ingress tile of a wafer-scale
training engine, built in ASAP7 for 1.1 GHz (core_clk at 909 ps) at the
SS corner, and serving 1.0 GHz parts on the same layouts. Eight
hardened slices each terminate one edge link of 320-bit flits, check the
payload CRC-32, stamp a sequence number for each of 16 streams, stage up
to 128 flits in five 128 x 64 register-file macros and drive one fabric
row through an elastic buffer and two output stations. A flat spine
between slices 3 and 4 holds the group release merge, the March C-
controller for all 40 macros and the register port.

<img src="doc/tile_layout.png" width="150" alt="Routed tile, M2 to M7">

The routed tile of release 1.4, M2 to M7 (`make readme-picture`):
slices 0 to 3 upright above the spine, 4 to 7 mirrored below it, spine
buses on M7 over the west third.

## Releases

| Release | Built from commit | Record | Content |
|---|---|---|---|
| 1.0 | 802c03d | `runs/release-1.0.rst` | the first release of both levels |
| 1.1 | 0bc4c2b | `runs/release-1.1.rst` | 1.0 with the credit overrun rule, as an ECO on the 1.0 layouts |
| 1.2 | f9ef822 | `runs/release-1.2.rst` | the overrun rule in the RTL, both levels laid out again with fewer hold buffers and a shorter clock |
| 1.3 | 4cff6c3 | `runs/release-1.3.rst` | both levels laid out again with spare cells, and a metal-only ECO stage proven by one drill a level |
| 1.4 | 1eab609 | `runs/release-1.4.rst` | the 1.1 GHz grade: both levels closed with core_clk at 909 ps on release 1.3's RTL, outlines, pins and spares |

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

Release 1.4 closes both levels with core_clk at 909 ps (1.1 GHz) in
func and mbist, on release 1.3's RTL and netlists, outlines, pins, pin
order, macro places and spare plan; the uncertainty, derates, corners
and the tile's port budgets in ns are unchanged, and test ports get 40%
of the period (364 ps). The constraints take the period from one
variable, `CORE_PERIOD_PS` (909 where not given), and the 1.0 GHz set
is `CORE_PERIOD_PS=1000`. Synthesis runs with the 1.0 GHz set, which
gives release 1.3's netlists byte for byte; the layouts close 909 ps.
The Baseline of the 1.1 GHz grade record (`runs/grade-baseline.rst`)
times release 1.3's layouts at 909 ps by class of path, and the design
specification's section 2.4 gives the grade. At the slice the merge
registers now stand beside their pins and two macro-channel corners are
kept free of cells for the supply; at the tile the `xp` cells are barred
from setup and slew repair at every stage, every path between the two
clocks has a bound with its reason, and the clock balance counts a leg
without pads as taking no delay or a whole pad. Both drills were built
again on the new layouts.

An earlier release is rebuilt by checking out its commit into a clean
tree and running `make signoff` and `make handoff` there. The rebuild
is checked by comparing `build/handoff/*/SHA256SUMS` with the sums in
the release's record.

## Targets and results

Release 1.4 was built from a clean checkout of commit 1eab609 by `make
signoff` and `make handoff` (runs/release-1.4.rst). Both levels and both
drills gave SIGNOFF PASS under the release bars at 909 ps, and flat
timing and every own check passed. Every figure below comes from that
run and its own checks, or from the bench that it ran, but for the hold
buffer counts, which `make layout-cells` read on the working build of
the same layouts, which the release run rebuilt byte for byte. Spares
and their tie cells are left out of every cell and hold buffer count.
The same layouts timed at 1,000 ps (`make timing-1ghz`, section 5 of the
record) pass for the 1.0 GHz parts.

| Target | Specification | Release 1.4 | Release 1.3 |
|---|---|---|---|
| core_clk setup, SS with 5% OCV, func and mbist | 1.1 GHz (909 ps), slack >= 0 | slice +99.4 ps, tile +67.3 ps | at 1.0 GHz: slice +179.8 ps, tile +84.5 ps |
| Setup in scan shift, 10 ns | slack >= 0 | slice +5,596 ps, tile +638 ps | +5,531 ps, +782 ps |
| Hold, SS, TT and FF, all modes | slack >= 0 | slice +7.0 ps, tile +8.0 ps (both at FF) | +7.5 ps, +6.2 ps |
| Flat timing of both levels, all modes | slack >= 0 | setup +64.2 ps (SS), hold +8.6 ps (FF) | +85.3 ps, +10.1 ps |
| Mean clock arrival, spine and slices | within 15 ps (own bound) | 11.7 ps at SS, 10.5 ps at FF | 10.3 ps at SS, 10.0 ps at FF |
| The same layouts at 1,000 ps | slack >= 0 | setup slice +190.4 ps, tile +133.1 ps; hold +7.0, +8.0 ps | none |
| Credit overrun | discarded and flagged | 11 of 11 cases pass | the same |
| Throughput | 1,000 flits in 1,000 cycles a slice | 1,000 at depths 2, 4 and 6 | the same |
| West-to-east latency | at most 12 cycles | 9 | 9 |
| Memory test | all 40 macros, at most 3,000 cycles | 1,299 cycles, planted faults found | the same |
| Collars beside their macros | within 12 um (own bound) | 4.7 to 5.2 um | 4.8 to 5.4 um |
| Scan chains | at most 600 flops, within 10% | 113 chains of 343 to 349 (1.7%), spare flops on none | 113 chains of 343 to 349 (1.7%) |
| SLVT share | at most 35% | slice 0.4%, tile level 6.1%, whole tile 0.9% | slice 0.6%, tile level 6.5%, whole tile 1.1% |
| Static IR drop | slice 0.5%, tile 2.5% of 0.7 V | slice 0.39%, tile 2.34% | slice 0.43%, tile 2.24% |
| Coverage | 90% lines and branches | 100% and 100% | the same |
| Mutants | 85% all, 70% control | slice 100% and 95%, tile 96.7% and 100% | the same |
| Spare cells | about 2%, at least 1.5% of each level's cells | slice 270 (1.94%), tile level 216 (2.02%) | 270 (1.95%), 216 (2.09%) |
| Spare reach | every flop within 30 um of a complete cluster, every cell within 40 um of a spare inverter and buffer (own bounds) | flop 26.3 and 14.7 um, cell 24.2 and 38.1 um (slice, tile) | flop 26.1 and 14.9 um, cell 24.2 and 38.0 um |
| Drills, metal only | SIGNOFF PASS, frozen base layers | both pass, no cell added or moved | the same |

The bounds of release 1.4 are given below, beside release 1.3's figures
at 1.0 GHz. Power is at the TT workload at the grade's clock and
excludes the macros.

| Figure | Release 1.3, 1.0 GHz | Bound for 1.4, 909 ps | Release 1.4 |
|---|---|---|---|
| Setup slack at SS, func and mbist: slice, tile, flat | +179.8, +84.5, +85.3 ps at 1,000 ps | >= 0 | +99.4, +67.3, +64.2 ps |
| Setup slack in shift: slice, tile | +5,531, +782 ps | >= 0 | +5,596, +638 ps |
| Hold slack, every corner and mode: slice, tile, flat | +7.5, +6.2, +10.1 ps (each at FF) | >= 0 | +7.0, +8.0, +8.6 ps |
| Slice hold buffers | 472 | at most 1,000 | 497 |
| Tile level hold buffers | 235 | at most 400 | 192 |
| core_clk mean register arrival, SS | 367.1 ps | at most 400 ps | 370.5 ps |
| Arrival spread, SS and FF | 10.3, 10.0 ps | within 15 ps | 11.7, 10.5 ps |
| Slice logic power | 10.45 mW | at most 11.66 mW | 11.57 mW |
| Whole tile logic power | 87.5 mW | at most 97.35 mW | 96.90 mW |
| Static drop, slice and tile | 0.43%, 2.24% | within 0.5%, 2.5% | 0.39%, 2.34% |

The slice's worst setup path is `receiver.flit[99]` into the CRC's
`checking.partial[55]`. The tile's worst setup path, +67.3 ps at SS, is
the bridge's `write_q` into slice 7's `csr_write`; the announce class,
-10.9 ps on release 1.3's layout at 909 ps, now has +76.8 ps in the
router's timer (Baseline of the 1.1 GHz grade record, and the Release
1.4 record, section 4, class by class).

The cell counts against the requirements' estimate and the corrected
plan of the design specification (Sizes) are given below. The flops
match the estimate, and the cells around them came out fewer.

| Level | Estimate | Corrected plan | Release 1.4 | Spares and ties | Release 1.3 |
|---|---|---|---|---|---|
| Slice | 24,000 | 13,800 | 13,938 | 270 and 30 | 13,881 |
| Tile level | 12,000 | 10,500 | 10,719 | 216 and 63 | 10,325 |
| Whole tile | 204,000 | 120,900 | 122,223 | 2,376 and 303 | 121,373 |

## Status

Closed: specification, interface specification and review table,
protocol models, RTL (frozen at commit c8f13a6, with the overrun rule
folded in for release 1.2) and reference model, self-checking bench with
coverage and mutants, constraints in three modes at two speed grades,
both levels from synthesis through an ECO stage to GDS with their spare
cells, closed at 909 ps, the sign-off of both levels, the metal-only ECO
stage with both drills signed off, flat timing across both levels with
the clock arrival table, the timing of the same layouts at 1,000 ps,
scan shift through every chain, the BIST and scan map with the collar
bound, the own target checks, the bounds of release 1.4, and the
hand-offs of releases 1.0 to 1.4. There is no `tb/pending` in the
project, and `signoff/pending` is empty.

Known weak points:

- Synthesis runs with the 1.0 GHz constraints, so that the netlists stay
  release 1.3's and the drills, equivalence and netlist figures carry
  over; the layout alone closes 909 ps. A netlist synthesized at 909 ps
  was laid out once and closed as well (+67.9 ps at the slice in the
  router's timer), but the drills' named cells do not exist in it.
- The drills name two cells that the 909 ps repair made, `remap2466`
  in the slice and `remap8438` at the tile, in place of synthesized
  cells that it rebuilt. Any later change of either layout can rename
  them, and the drills then stop with the missing cell's name.
- The slice drill now holds only V6 to M9: the `crc_match` net that it
  taps had been routed on M6, so rerouting it changes V1 to M6.
- The power bounds are met with little room: the slice's logic draws
  11.57 mW against 11.66 mW, and the whole tile 96.90 mW against
  97.35 mW.
- The router's timer reads the tile's output ports about 37 ps harsher
  than sign-off (release 1.3's layout: `scan_out[102]` +50.2 against
  +86.8 ps at 1,000 ps), so the tile's ECO stage can report a miss there
  that sign-off does not see.
- The slice's sign-off configuration lists for each spine-facing port
  the smaller budget of the two grades, which the constraints of both
  reach; the larger 909 ps budgets stand in the constraints alone.
- A metal-only change cannot hold M1: every pin that it connects takes a
  new VIA12, and a released net that gains a pin is routed again in
  full, so the drills changed V1 to M6 at both levels.
- The tile's IR drop treats each slice as point loads at its pins. No
  flat drop analysis with the slices' cells was run.
- Two mutants survive, both in release 1.0's logic: the slice's (no
  reset on the stamper's write enable) and the tile's (no reset on a
  slice's `merge_credit`). Each differs only at the first edge of a
  reset, which the interface specification holds for at least four
  cycles, and no bench run shows either of them.
- DRC runs on samples of windows, LVS by connectivity alone, and the
  staging macros are black boxes with a typical timing view. The further
  DRC draws (`make drc-draws`) were not run on release 1.4's layouts;
  the covered area figures of release 1.3 (slice 85.8% of the die, tile
  43.6%) are the last. The hand-off note lists every check that was and
  was not run.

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

`make signoff` took 153 minutes on 8 threads and fills about 11 GB, so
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
| `make timing-1ghz` | after `make signoff`: the timing checks of both levels with core_clk at 1,000 ps, for the 1.0 GHz parts |
| `make timing-classes` | after `make signoff`: each level's worst setup path by class, with its stage split |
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
| `constraints/` | one SDC a level, mode by `SIGNOFF_MODE`, speed grade by `CORE_PERIOD_PS` |
| `flow/` | setup, floorplan, grid, placement, clock, routing and ECO scripts by level |
| `eco/` | change lists that the ECO stage applies, by level, and the drills' patches and change files |
| `designs/` | the design descriptions of the slice and the drills, which their sign-off configurations name |
| `tests/` | test inputs: the overrun cases, the planted faults, the drills' script and the own checks' bad inputs |
| `scripts/` | own checks, reports and pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models, integration notes, hand-off note, release notes |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis and equivalence scripts, router hooks |

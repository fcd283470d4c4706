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

The routed tile of release 1.2, M2 to M7 (`make readme-picture`):
slices 0 to 3 upright above the spine, 4 to 7 mirrored below it, spine
buses on M7 over the west third.

## Releases

| Release | Built from commit | Record | Content |
|---|---|---|---|
| 1.0 | 802c03d | `runs/release-1.0.rst` | the first release of both levels |
| 1.1 | 0bc4c2b | `runs/release-1.1.rst` | 1.0 with the credit overrun rule, as an ECO on the 1.0 layouts |
| 1.2 | f9ef822 | `runs/release-1.2.rst` | the overrun rule in the RTL, both levels laid out again with fewer hold buffers and a shorter clock |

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

An earlier release is rebuilt by checking out its commit into a clean
tree and running `make signoff` and `make handoff` there. The rebuild
is checked by comparing `build/handoff/*/SHA256SUMS` with the sums in
the release's record.

## Targets and results

Release 1.2 was built from a clean checkout of commit f9ef822 by `make
signoff` and `make handoff` (runs/release-1.2.rst). Both levels gave
SIGNOFF PASS under the release bars, and flat timing and every own check
passed. Every figure below comes from that run and its own checks, or
from the bench that it ran, but for the hold buffer counts, which `make
hold-ports` and `make layout-cells` read on the build of commit 61b617a,
whose GDS and netlists the release run rebuilt byte for byte.

| Target | Specification | Release 1.2 | Release 1.1 |
|---|---|---|---|
| core_clk setup, SS with 5% OCV, all modes | 1.0 GHz, slack >= 0 | slice +170.8 ps, tile +87.4 ps | slice +120.1 ps, tile +31.9 ps |
| Hold, SS, TT and FF, all modes | slack >= 0 | slice +3.8 ps, tile +2.2 ps (both at FF) | slice +11.6 ps, tile +8.7 ps |
| Flat timing of both levels, all modes | slack >= 0 | setup +90.9 ps (SS), hold +8.5 ps (FF) | +44.1 ps, +7.0 ps |
| Mean clock arrival, spine and slices | within 15 ps (own bound) | 6.5 ps at SS, 12.8 ps at FF | 8.4 ps, 10.5 ps |
| Credit overrun | discarded and flagged | 11 of 11 cases pass | the same |
| Throughput | 1,000 flits in 1,000 cycles a slice | 1,000 at depths 2, 4 and 6 | the same |
| West-to-east latency | at most 12 cycles | 9 | 9 |
| Memory test | all 40 macros, at most 3,000 cycles | 1,299 cycles, planted faults found | the same |
| Collars beside their macros | within 12 um (own bound) | 4.8 to 5.4 um | 4.6 to 5.5 um |
| Scan chains | at most 600 flops, within 10% | 113 chains of 343 to 349 (1.7%) | 113 chains of 342 to 349 (2%) |
| Slice utilization at RTL freeze | 53% | 54.8% placed, 56.6% routed | 54.7%, 57.8% |
| SLVT share | at most 35% | slice 0.4%, tile level 6.2%, whole tile 0.9% | slice 0.3%, tile level 7.6%, whole tile 0.9% |
| Static IR drop | slice 0.5%, tile 2.5% of 0.7 V | slice 0.43%, tile 2.24% | slice 0.49%, tile 2.28% |
| Coverage | 90% lines and branches | 100% and 100% | the same |
| Mutants | 85% all, 70% control | slice 100% and 95%, tile 96.7% and 100% | the same |

The recovery targets of release 1.2 are given below, with the figures of
releases 1.0 and 1.1 that they started from. Power is at the TT
workload and excludes the macros.

| Figure | Releases 1.0 and 1.1 | Target | Release 1.2 |
|---|---|---|---|
| Slice hold buffers | 2,098 | at most 1,000 | 391 |
| Tile level hold buffers | 817 | at most 400 | 54 |
| core_clk mean register arrival, SS | 523 ps | at most 400 ps | 392.4 ps |
| Slice logic power | 10.94 mW | at most 10.6 mW | 10.46 mW |
| Whole tile logic power | 91.4 mW | at most 88.5 mW | 87.5 mW |
| Setup slack: slice, tile, flat | +120.1, +31.9, +44.1 ps | no lower | +170.8, +87.4, +90.9 ps |
| Hold slack, every corner and mode | >= 0 | >= 0 | slice +3.8, tile +2.2, flat +8.5 ps |

The slice's worst setup path is `receiver.flit[65]` into the CRC's
`checking.partial[52]`, and its worst hold path `scan_in[7]` into the
first flop of a chain at FF. The tile's worst setup path, +87.4 ps in
func and mbist at SS, is slice 7's scan output to the tile's
`scan_out[104]`, and its worst hold path `link_flit[2455]` into slice 7
at FF. The `scan_in[112]` path that bound release 1.1 gained from the
shorter clock, since its input delay counts from the mean arrival.

The cell counts against the requirements' estimate and the corrected
plan of the design specification (Sizes) are given below. The flops
match the estimate, and the cells around them came out fewer.

| Level | Estimate | Corrected plan | Release 1.2 | Release 1.1 |
|---|---|---|---|---|
| Slice | 24,000 | 13,800 | 13,789 | 15,467 |
| Tile level | 12,000 | 10,500 | 10,497 | 11,587 |
| Whole tile | 204,000 | 120,900 | 120,809 | 135,323 |

## Status

Closed: specification, interface specification and review table,
protocol models, RTL (frozen at commit c8f13a6, with the overrun rule
folded in for release 1.2) and reference model, self-checking bench with
coverage and mutants, constraints in three modes, both levels from
synthesis through an ECO stage to GDS, the sign-off of both levels, flat
timing across both levels with the clock arrival table, scan shift
through every chain, the BIST and scan map with the collar bound, the
own target checks, the recovery targets of release 1.2, and the
hand-offs of releases 1.0, 1.1 and 1.2. There is no `tb/pending`, and
`signoff/pending` is empty.

Known weak points:

- Hold is tight at FF on both levels: +3.8 ps at the slice's first flop
  of a chain, whose estimate lost up to 18 ps to extraction and which
  the ECO stage repairs to a 3 ps floor, and +2.2 ps at the tile's
  `link_flit` inputs. The tile's hold repair adds about one buffer to
  each slice's `link_flit` pins when the slice's own repair leaves
  little slack there.
- The FF spread of the mean clock arrivals, 12.8 ps, is wider than
  release 1.1's 10.5 ps, within the 15 ps bound. The spine's tree is
  mostly cells and the far legs mostly wire, so they scale apart between
  the corners, and the ECO stage's balance left the spine 8.1 ps from its
  target at FF.
- The macros are clocked 54 to 58 ps ahead of the mean at SS. Their
  tightest input, `ren_in`, keeps +228.7 ps of setup.
- The tile's IR drop treats each slice as point loads at its pins. No
  flat drop analysis with the slices' cells was run.
- Two mutants survive, both in release 1.0's logic: the slice's (no
  reset on the stamper's write enable) and the tile's (no reset on a
  slice's `merge_credit`). Each differs only at the first edge of a
  reset, which the interface specification holds for at least four
  cycles, and no bench run shows either of them.
- DRC runs on samples of windows, LVS by connectivity alone, and the
  staging macros are black boxes with a typical timing view. The
  hand-off note lists every check that was and was not run.
- `make drc-draws-slice` stops on release 1.2's slice after its five
  further draws pass: the project's count of distinct windows places two
  of the sign-off run's 36 windows on one place of its grid, so no count
  of the windows covered is given (Release 1.2, section 7).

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

`make signoff` took 47 minutes on 8 threads and fills about 12 GB, so
link `build/` to a roomy folder first if you like; every result rebuilds
from committed files, and a stage is redone only when the content of its
inputs changes. Run one make at a time in a build tree.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench with coverage and mutants, slice synthesis and placement, equivalence, early checks of both levels, depth, four-state and floorplan checks |
| `make signoff` | both levels from a clean checkout through the ECO stage to GDS, both sign-off runs under the release bars, and the own checks |
| `make handoff` | after `make signoff`: the hand-off of each level into `build/handoff/` |
| `make drc-draws` | after `make signoff`: further seeded DRC samples of both levels, with the count of distinct windows |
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
and scan map by macro and chain, and a SHA256SUMS file. The integration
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
| `eco/` | change lists that the ECO stage applies, by level |
| `designs/` | the slice's design description, which its sign-off configuration names |
| `tests/` | test inputs: the overrun cases and the planted faults |
| `scripts/` | own checks, reports and pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models, integration notes, hand-off note, release notes |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis and equivalence scripts, router hooks |

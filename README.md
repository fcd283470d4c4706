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

The routed tile of release 1.0, M2 to M7 (`make readme-picture`):
slices 0 to 3 upright above the spine, 4 to 7 mirrored below it, spine
buses on M7 over the west third.

## Targets and results

Release 1.0 was built from a clean checkout of commit 802c03d by
`make signoff` and `make handoff` (runs/release-1.0.rst). Both sign-off
runs gave SIGNOFF PASS under the release bars, and every figure below
comes from that run and its own checks, or from the bench that it ran.

| Target | Specification | Measured, release 1.0 |
|---|---|---|
| core_clk setup, SS with 5% OCV, all modes | 1.0 GHz, slack >= 0 | slice +159.0 ps, tile +31.9 ps |
| Hold, SS, TT and FF | slack >= 0 | slice +11.8 ps, tile +8.7 ps (both at FF) |
| Flat timing of both levels, all modes | slack >= 0 | setup +44.9 ps (SS), hold +7.3 ps (FF) |
| Mean clock arrival, spine and slices | within 15 ps (own bound) | 8.4 ps at SS, 10.5 ps at FF |
| Throughput | 1,000 flits in 1,000 cycles a slice | 1,000 at depths 2, 4 and 6 |
| West-to-east latency | at most 12 cycles | 9 |
| Memory test | all 40 macros, at most 3,000 cycles | 1,299 cycles, planted faults found |
| Collars beside their macros | within 12 um (own bound) | 4.6 to 5.5 um |
| Scan chains | at most 600 flops, within 10% | 113 chains of 342 to 349 (2%) |
| Slice utilization at RTL freeze | 53% | 54.7% placed, 57.8% routed |
| SLVT share | at most 35% | slice 0.3%, tile level 7.6%, whole tile 0.9% |
| Static IR drop | slice 0.5%, tile 2.5% of 0.7 V | slice 0.49%, tile 2.11% VDD and 2.28% VSS |
| Coverage | 90% lines and branches | 100% and 100% |
| Mutants | 85% all, 70% control | slice 100% and 95%, tile 96.7% and 100% |

The cell counts against the requirements' estimate and the corrected
plan of the design specification (Sizes) are given below. The flops
match the estimate, and the cells around them came out fewer.

| Level | Estimate | Corrected plan | Measured, release 1.0 |
|---|---|---|---|
| Slice | 24,000 | 15,500 | 15,451 |
| Tile level | 12,000 | 11,600 | 11,587 |
| Whole tile | 204,000 | 135,600 | 135,195 |

## Status

Closed: specification, interface specification and review table,
protocol models, RTL (frozen at commit c8f13a6) and reference model,
self-checking bench with coverage and mutants, constraints in three
modes, both levels from synthesis through an ECO stage to GDS, the
sign-off of both levels, flat timing across both levels with the clock
arrival table, scan shift through every chain, the BIST and scan map with
the collar bound, the own target checks, and the hand-off of both levels.
`signoff/pending` holds no row, and there is no `tb/pending`.

Open and known weak points:

- The FF spread of the mean clock arrivals, 10.5 ps, is set by the legs'
  structure: pads move a leg between SS and FF along nearly one line, so
  the wire-heavy legs to slices 6 and 7 stay late at FF (Tile clock
  arrival, section 3).
- The slice's static drop on VDD is 0.49% against its 0.5% share, at the
  north rows of column 1's channel where the collar now sits.
- The tile's setup margin is +31.9 ps, on `scan_in[112]` into the
  spine's register port.
- The tile's IR drop treats each slice as point loads at its pins. No
  flat drop analysis with the slices' cells was run.
- Two mutants survive: slice 90 (no reset on the stamper's write enable)
  and tile 26 (no reset on a slice's `merge_credit`). Each differs only
  at the first edge of a reset, which the interface specification holds
  for at least four cycles, and no bench run shows either of them.
- DRC runs on samples of windows, LVS by connectivity alone, and the
  staging macros are black boxes with a typical timing view. The
  hand-off note lists every check that was and was not run.

## Use

The project needs the `signoff` command installed on the machine, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench with coverage and mutants, slice synthesis and placement, equivalence, early checks of both levels, depth, four-state and floorplan checks |
| `make signoff` | both levels from a clean checkout through the ECO stage to GDS, both sign-off runs under the release bars, and the own checks |
| `make handoff` | after `make signoff`: the hand-off of each level into `build/handoff/` |
| `make drc-draws` | after `make signoff`: further seeded DRC samples of both levels, with the count of distinct windows |
| `make unit-sizes layout-cells` | cell counts by RTL unit and by what the layout added |
| `make model` | the protocol models (outside CI), which need the Debian package `rumur` |

The hand-off of each level holds its GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC for func, shift and mbist, pin order, the BIST
and scan map by macro and chain, and a SHA256SUMS file. The integration
notes say how each is made and what it assumes, and doc/handoff.rst
what was and was not run on the release build. `build/` may be a link
to a folder elsewhere. Every result rebuilds from committed files.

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
| `scripts/` | own checks, reports and pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models, integration notes, hand-off note, release notes |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis and equivalence scripts, router hooks |

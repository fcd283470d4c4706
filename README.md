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

The routed tile of release 1.0, whose layout release 1.1 keeps, M2 to
M7 (`make readme-picture`): slices 0 to 3 upright above the spine, 4 to
7 mirrored below it, spine buses on M7 over the west third.

## Releases

| Release | Built from commit | Record | Content |
|---|---|---|---|
| 1.0 | 802c03d | `runs/release-1.0.rst` | the first release of both levels |
| 1.1 | 0bc4c2b | `runs/release-1.1.rst` | 1.0 with the credit overrun rule, as an ECO on the 1.0 layouts |
| 1.2 | in progress | | the overrun rule in the RTL, both levels laid out again for area, power and margin |

A flit that a link partner sends without credit, when the staging
buffer has no entry for it, is discarded and flagged in `OVERRUN`, bit
17 of each slice's `STATUS` register (write one to clear). Release 1.1
made this change as an ECO on the released layouts. It is now part of
the RTL, the reference model and the bench, and every build carries it,
so the ECO's patches, change file and sign-off configurations are gone
from the tree. Each level's functional ECO stage stays as the flow's
method for late changes (`make functional-eco-slice`).

An earlier release is rebuilt by checking out its commit into a clean
tree and running `make signoff` and `make handoff` there. The rebuild
is checked by comparing `build/handoff/*/SHA256SUMS` with the sums in
the release's record.

## Targets and results

The figures below are those of release 1.1, built from a clean checkout
of commit 0bc4c2b by `make signoff` and `make handoff`
(runs/release-1.1.rst), which also rebuilt release 1.0 byte for byte.
Release 1.2 has no figures yet. A second clean run, of commit
2ee0c5e, gave the same verdicts and the same hand-off SHA256SUMS. Every
figure below comes from that
run and its own checks, or from the bench that it ran, but for the
overrun cases on release 1.0, which come from their own run
(`tests/cases/overrun/README.rst`). Under the
release bars, `slice`, `tile` and `slice-overrun` gave SIGNOFF PASS;
`tile-overrun` failed its frozen check alone, which the sign-off command
refuses to run on an unchanged layout (Release 1.1, section 1). Release 1.1 is
therefore not signed off in full.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| core_clk setup, SS with 5% OCV, all modes | 1.0 GHz, slack >= 0 | slice +120.1 ps, tile +31.9 ps | slice +159.0 ps, tile +31.9 ps |
| Hold, SS, TT and FF | slack >= 0 | slice +11.6 ps, tile +8.7 ps (both at FF) | slice +11.8 ps, tile +8.7 ps |
| Flat timing of both levels, all modes | slack >= 0 | setup +44.1 ps (SS), hold +7.0 ps (FF) | +44.9 ps, +7.3 ps |
| Mean clock arrival, spine and slices | within 15 ps (own bound) | 8.4 ps at SS, 10.5 ps at FF | the same |
| Credit overrun | discarded and flagged | 11 of 11 cases pass | 9 of the 11 cases fail |
| Throughput | 1,000 flits in 1,000 cycles a slice | 1,000 at depths 2, 4 and 6 | the same |
| West-to-east latency | at most 12 cycles | 9 | 9 |
| Memory test | all 40 macros, at most 3,000 cycles | 1,299 cycles, planted faults found | the same |
| Collars beside their macros | within 12 um (own bound) | 4.6 to 5.5 um | the same |
| Scan chains | at most 600 flops, within 10% | 113 chains of 342 to 349 (2%) | the same |
| Slice utilization at RTL freeze | 53% | 54.7% placed, 57.8% routed | the same |
| SLVT share | at most 35% | slice 0.3%, tile level 7.6%, whole tile 0.9% | the same |
| Static IR drop | slice 0.5%, tile 2.5% of 0.7 V | slice 0.49%, tile 2.11% VDD and 2.28% VSS | the same |
| Coverage | 90% lines and branches | 100% and 100% | the same |
| Mutants | 85% all, 70% control | slice 100% and 95%, tile 96.7% and 100% | the same |
| ECO | no start cell moved | 0 moved, 16 added, 46 nets rerouted | |

The tile's worst setup path, +31.9 ps in func and mbist at SS, is
`scan_in[112]` into the SI pin of the spine register port's
`hold_wdata_q[30]`, with `scan_enable` held at 0. The timer keeps it
because the scan flop's Liberty view gives SI a setup arc with no
condition on SE, so case analysis does not remove it, and because
core_clk, which the scan inputs are timed against, and cfg_clk, which
clocks that register, are not declared asynchronous. No exception was
added. The worst functional path of each mode, func and mbist, is the
spine's `u_register_bridge.addr_q[7]` into slice 6's `csr_addr[7]`, at
+45.3 ps (Release 1.1, section 4).

The cell counts against the requirements' estimate and the corrected
plan of the design specification (Sizes) are given below. The flops
match the estimate, and the cells around them came out fewer.

| Level | Estimate | Corrected plan | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Slice | 24,000 | 15,500 | 15,467 | 15,451 |
| Tile level | 12,000 | 11,600 | 11,587 | 11,587 |
| Whole tile | 204,000 | 135,600 | 135,323 | 135,195 |

## Status

Closed: specification, interface specification and review table,
protocol models, RTL (frozen at commit c8f13a6, with the overrun rule
folded in for release 1.2) and reference model, self-checking bench with
coverage and mutants, constraints in three modes, both levels from
synthesis through an ECO stage to GDS, the sign-off of both levels, flat
timing across both levels with the clock arrival table, scan shift
through every chain, the BIST and scan map with the collar bound, the
own target checks, and the hand-offs of releases 1.0 and 1.1. There is
no `tb/pending`, and `signoff/pending` is empty.

Open: release 1.2, whose layouts, sign-off run and figures are not yet
made. Until then the weak points of release 1.1 stand:

- The tile's setup margin is +31.9 ps, on the `scan_in[112]` path above.
- The FF spread of the mean clock arrivals, 10.5 ps, is set by the legs'
  structure: pads move a leg between SS and FF along nearly one line, so
  the wire-heavy legs to slices 6 and 7 stay late at FF (Tile clock
  arrival, section 3).
- The slice's static drop on VDD is 0.49% against its 0.5% share, at the
  north rows of column 1's channel where the collar sits.
- Half of the slice's hold buffers, 1,018 of 2,098 in release 1.0, are
  in the port class, 879 of them behind `link_flit`, because the minimum
  input delay counts 0 from the mean clock arrival (Hold buffers by
  class, section 8).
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

`make signoff` took 73 minutes on 8 threads and fills about 12 GB, so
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
| `make hold-ports` | after `make signoff`: the slice's port-class hold buffers by port |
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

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

The standard outline (slice 150.768 x 50.760 um, tile 162.864 x
496.8 um, 53% slice utilization) is the product that the requirements
specify. The narrow outline (slice 133.488 x 50.760 um, tile 145.584 x
496.8 um, 60%) is a derivative from the same RTL, netlists, constraints
and flow; the design specification derives it (Narrow outline).

<img src="doc/tile_layout.png" width="150" alt="Routed tile, M2 to M7">

The routed standard tile, M2 to M7 (`make readme-picture`): slices 0 to
3 upright above the spine, 4 to 7 mirrored below it.

## Releases

| Release | Built from | Record | Content |
|---|---|---|---|
| 1.0 | 802c03d | `runs/release-1.0.rst` | first release of both levels |
| 1.1 | 0bc4c2b | `runs/release-1.1.rst` | the credit overrun rule as an ECO |
| 1.2 | f9ef822 | `runs/release-1.2.rst` | the overrun rule in the RTL, both levels laid out again |
| 1.3 | 4cff6c3 | `runs/release-1.3.rst` | spare cells and the metal-only ECO stage with two drills |
| 1.4 | 1eab609 | `runs/release-1.4.rst` | the 1.1 GHz grade, core_clk at 909 ps |
| 1.5 | 1c1f71a, d5f6509 | `runs/release-1.5.rst` | the narrow outline beside the standard one |

The release notes (`doc/release_notes.rst`) give each release's changes
and weak points, and the integration notes what each changed for the
integrator.

## Targets and results

Release 1.5 was built from clean checkouts, with empty build folders:
the standard outline from commit 1c1f71a by `make signoff` and `make
handoff`, the narrow outline from commit d5f6509 by `make narrow` and
`make narrow-handoff` (`runs/release-1.5.rst`). The later commit adds
the narrow outline's sign-off record and documents, and a fix by which
`make narrow` passes the narrow slice's views to the tile; the standard
build reads the same values from both. The standard build gave SIGNOFF
PASS for both levels and both drills under the release bars at 909 ps,
and every own check passed; its hand-off equals release 1.4's byte for
byte. The narrow build gave SIGNOFF PASS for `slice-narrow` and
`tile-narrow` under the release bars, and every own check passed but
flat timing, which missed the arrival spread at SS (15.4 ps against 15
ps). Every figure below comes from those runs, their own checks and the
bench that they ran (the standard column's equal release 1.4's, whose
layouts and sign-off figures the standard build reproduced), but for the
hold buffer counts, which `make layout-cells` read on working builds of
the same layouts. Spares and their ties are left out of every cell and
hold buffer count. Power is at the TT workload at 909 ps without the
macros.

| Target | Specification | Standard | Narrow |
|---|---|---|---|
| Slice and tile die | standard at 53%, narrow at 60% (locked die goals) | 150.768 x 50.760, 162.864 x 496.8 um | 133.488 x 50.760, 145.584 x 496.8 um |
| Slice utilization as placed | within 4 points of the outline's own (own bound) | 54.7% | 61.9% |
| Setup at SS, func and mbist: slice, tile, flat | 909 ps, slack >= 0 | +99.4, +67.3, +64.2 ps | +85.7, +69.3, +65.6 ps |
| Setup in scan shift, 10 ns: slice, tile | slack >= 0 | +5,596, +638 ps | +5,584, +696 ps |
| Hold, SS, TT and FF, every mode: slice, tile, flat | slack >= 0 | +7.0, +8.0, +8.6 ps | +6.4, +7.3, +7.8 ps |
| Hold buffers: slice, tile level | at most 1,000, 400 | 497, 192 | 391, 136 |
| core_clk mean register arrival, SS | at most 400 ps | 370.5 ps | 381.1 ps |
| Arrival spread, SS and FF | within 15 ps | 11.7, 10.5 ps | **15.4 (missed)**, 11.0 ps |
| The same layouts at 1,000 ps | slack >= 0 | setup +190.4, +133.1 ps; hold +7.0, +8.0 ps | setup +176.7, +129.6 ps; hold +6.4, +7.3 ps |
| Logic power: slice, whole tile | at most 11.66, 97.35 mW | 11.57, 96.90 mW | 11.57, 96.88 mW |
| Static drop: slice, tile | 0.5%, 2.5% of 0.7 V | 0.39%, 2.34% | 0.32%, 2.43% |
| Global route overflow, both levels | 0 | 0, 0 | 0, 0 |
| Throughput, latency, memory test | 1,000 flits a kcycle, at most 12 cycles, at most 3,000 cycles | 1,000, 9, 1,299 | 1,000, 9, 1,299 |
| Coverage; mutants, all and control | 90%; 85% and 70% | 100% and 100%; slice 100% and 95%, tile 96.7% and 100% | the same |
| Scan chains | at most 600 flops, within 10% | 113 chains of 343 to 349 (1.7%) | the same |
| Collars beside their macros | within 12 um (own bound) | 4.7 to 5.2 um | 4.5 to 5.3 um |
| SLVT share: slice, tile level, whole tile | at most 35% | 0.4%, 6.1%, 0.9% | 0.3%, 7.3%, 0.9% |
| Spare cells: slice, tile level | about 2%, at least 1.5% | 270 (1.94%), 216 (2.02%) | 270 (1.96%), 216 (2.16%) |
| Spare reach: flop to cluster, cell to inverter and buffer | 30 um, 40 um (own bounds) | slice 26.3, 24.2 um; tile 14.7, 38.1 um | slice 23.9, 21.8 um; tile 15.0, 37.7 um |
| Drills, metal only | SIGNOFF PASS, frozen base layers | both pass | none built (same spares and stage) |


## Status

Closed: specification, interface specification, review table (I1 to
I6 added), protocol models, RTL, reference model, bench with coverage
and mutants, constraints, one flow with one outline table for both
outlines, the standard outline signed off in full with both drills (its
hand-off equals release 1.4's), both narrow levels at SIGNOFF PASS, the
1,000 ps timing of both outlines, and the hand-offs of releases 1.0 to
1.5. There is no `tb/pending` in the project, and `signoff/pending` is
empty.

Open, or known weak (the release notes give each in full):

- **The narrow outline is not signed off in full.** Its flat timing
  meets setup and hold but reads the clock arrival spread at SS as
  15.4 ps against the 15 ps bound (11.0 ps at FF), so `make narrow`
  ends with one miss, `flat-timing`. The wider supply straps that closed
  the tile's drop moved the clock legs on M7; the first narrow tile read
  10.1 ps. No attempt to close it has been made yet (Release 1.5 record,
  section 4.1).
- Small margins on the narrow outline: tile VSS drop 2.43% against
  2.5% with 2.0 um M8 and M9 straps, the widest allowed (2.52% with
  1.8 um); slice logic power 11.57 mW against 11.66 mW (both outlines).
- No drill or metal-only change was run on the narrow outline.
- The narrow tile's early check on its synthesized netlist passes in CI
  but fails where the narrow slice's views exist (two chain-entry
  exceptions match no path before stitching).
- Release 1.4's weak points stand for both outlines.

## Build

The project needs the `signoff` command (version 1.6d) on the `PATH`,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default
`/opt/orfs/flow`), the tools that `tools/README.rst` names (with their
versions and the step each runs), the Debian packages `make`, `python3`
and `patch` (`.ci/run` installs them), `rumur` for `make model`, and for
the pictures a Python with the `klayout` module named by `PYTHON_EXE`.
Every result rebuilds from committed files, and a stage is redone only
when the content of its inputs changes. `make signoff` takes about
2.5 hours on 8 threads and fills about 11 GB; run one make at a time in
a build tree.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench with coverage and mutants, synthesis, placement, equivalence, early and floorplan checks of both outlines, four-state check, drill cases) |
| `make signoff`, `make handoff` | the standard outline to GDS, both drills, the four sign-off runs under the release bars and the own checks, then its hand-off, in `build/` |
| `make narrow`, `make narrow-handoff` | the same for the narrow outline, with its two sign-off runs, in `build/narrow/` |
| `make timing-1ghz` | the layouts timed at 1,000 ps for the 1.0 GHz parts |
| `make OUTLINE=narrow TARGET` | any layout target for the narrow outline, such as `timing-slice timing-tile` (setup by class at placement) or `timing-classes` |
| `make metal-eco-slice METAL_ECO=FOLDER` | a metal-only change on the final slice's spares (`metal-eco-tile` for the tile) |

Each hand-off holds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC by mode, pin order, the BIST and scan map, the spare list and
SHA256SUMS. Both outlines name their cells `wsi_slice` and `wsi_tile`,
so one library holds only one of them (`doc/integration.rst`; what was
run is in `doc/handoff.rst`). An earlier release is rebuilt from a clean
checkout of its commit and checked against its record's SHA256SUMS.

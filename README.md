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

The routed standard tile of release 1.6, M2 to M7 (`make
readme-picture`): slices 0 to 3 upright above the spine, 4 to 7
mirrored below it.

## Releases

| Release | Built from | Record | Content |
|---|---|---|---|
| 1.0 | 802c03d | `runs/release-1.0.rst` | first release of both levels |
| 1.1 | 0bc4c2b | `runs/release-1.1.rst` | the credit overrun rule as an ECO |
| 1.2 | f9ef822 | `runs/release-1.2.rst` | the overrun rule in the RTL, both levels laid out again |
| 1.3 | 4cff6c3 | `runs/release-1.3.rst` | spare cells and the metal-only ECO stage with two drills |
| 1.4 | 1eab609 | `runs/release-1.4.rst` | the 1.1 GHz grade, core_clk at 909 ps |
| 1.5 | 1c1f71a, d5f6509 | `runs/release-1.5.rst` | the narrow outline beside the standard one |
| 1.6 | 2f2b6e6 | `runs/release-1.6.rst` | a register request held through a core reset; both tiles laid out again |

The release notes (`doc/release_notes.rst`) give each release's changes
and weak points, and the integration notes what each changed for the
integrator.

## Targets and results

Release 1.6 was built from clean checkouts of commit 2f2b6e6 with empty
build folders: the standard outline by `make signoff`, `make handoff`
and `make timing-1ghz`, the narrow outline by `make narrow`, `make
narrow-handoff` and `make OUTLINE=narrow timing-1ghz`
(`runs/release-1.6.rst`). Both outlines' layouts are built from the RTL
of that commit. The slices are unchanged from release 1.5, since the
change lies in the spine: their layouts and views equal release 1.5's
byte for byte. The standard build gave SIGNOFF PASS for the slice, the
tile and the slice drill under the release bars at 909 ps, and every own
check passed. The narrow build gave SIGNOFF PASS for `slice-narrow` and
`tile-narrow` under the same bars, and every own check passed; its
tile's mean register arrival reads 403.8 ps against the 400 ps of the
grade's bounds, a figure that no check judges. Every figure below comes
from those runs, their own checks and the bench that they ran, but the
hold buffer counts, which `make layout-cells` read on working builds of
the same layouts. Spares and their ties are left out of every cell and
hold buffer count. Power is at the TT workload at 909 ps without the
macros. Timing through the staging macros rests on their typical-only
view with sign-off's 10% derate, so the setup, hold and 1,000 ps rows
are estimates on those paths.

| Target | Specification | Standard | Narrow |
|---|---|---|---|
| Slice and tile die | standard at 53%, narrow at 60% (locked die goals) | 150.768 x 50.760, 162.864 x 496.8 um | 133.488 x 50.760, 145.584 x 496.8 um |
| Slice utilization as placed | within 4 points of the outline's own (own bound) | 54.7% | 61.9% |
| Setup at SS, func and mbist: slice, tile, flat | 909 ps, slack >= 0 | +99.4, +31.6, +25.3 ps | +85.7, +69.6, +64.9 ps |
| Setup in scan shift, 10 ns: slice, tile | slack >= 0 | +5,596, +665 ps | +5,584, +652 ps |
| Hold, SS, TT and FF, every mode: slice, tile, flat | slack >= 0 | +7.0, +8.9, +9.8 ps | +6.4, +3.7, +6.6 ps |
| Hold buffers: slice, tile level | at most 1,000, 400 | 497, 339 | 391, 54 |
| core_clk mean register arrival, SS | at most 400 ps (the 1.1 GHz grade's bound) | 388.4 ps | **403.8 ps (missed)** |
| Arrival spread, SS and FF | within 15 ps | 14.2, 12.6 ps | 11.6, 12.0 ps |
| The same layouts at 1,000 ps | slack >= 0 | setup +190.4, +86.2 ps; hold +7.0, +8.9 ps | setup +176.7, +124.2 ps; hold +6.4, +3.7 ps |
| Logic power: slice, whole tile | at most 11.66, 97.35 mW | 11.57, 96.94 mW | 11.57, 96.93 mW |
| Static drop: slice, tile | 0.5%, 2.5% of 0.7 V | 0.39%, 2.34% | 0.32%, 2.43% |
| Global route overflow, both levels | 0 | 0, 0 | 0, 0 |
| Throughput and latency, EB_DEPTH 6 | 1,000 flits a kcycle, at most 12 cycles | 1,000, 9 | the same |
| Throughput and latency, EB_DEPTH 2 to 6 (depth check) | the same at every depth | 1,000 and 9 at each of 2, 3, 4, 5 and 6 | the same RTL |
| Memory test | at most 3,000 cycles from the first core_clk edge with bist_start high | 1,298 (the bench's figure, 1,299, counts one edge more) | the same |
| Coverage; mutants, all and control | 90%; 85% and 70% | 100% and 100%; slice 100% and 95%, tile 96.7% and 100% | the same |
| Scan chains | at most 600 flops, within 10% | 113 chains of 343 to 358 (4.4%) | the same |
| Collars beside their macros | within 12 um (own bound) | 4.7 to 5.2 um | 4.5 to 5.3 um |
| SLVT share: slice, tile level, whole tile | at most 35% | 0.4%, 6.9%, 0.9% | 0.3%, 6.7%, 0.8% |
| Spare cells: slice, tile level | about 2%, at least 1.5% | 270 (1.94%), 216 (2.12%) | 270 (1.96%), 216 (2.18%) |
| Spare reach: flop to cluster, cell to inverter and buffer | 30 um, 40 um (own bounds) | slice 26.3, 24.2 um; tile 15.0, 38.0 um | slice 23.9, 21.8 um; tile 22.8, 37.3 um |
| Drills, metal only | SIGNOFF PASS, frozen base layers | the slice drill passes; the tile drill is not built on this tile | none built (same spares and stage) |

## Status

Closed: specification, interface specification, review table, protocol
models, RTL, reference model, bench with coverage and mutants,
constraints, one flow with one outline table for both outlines, both
outlines signed off at both levels (the standard with the slice drill),
their 1,000 ps timing, and the hand-offs of releases 1.0 to 1.6. There
is no `tb/pending`, and `signoff/pending` is empty.

Open, or known weak (the release notes give each in full):

- The narrow tile's mean register arrival at SS reads 403.8 ps, over the
  400 ps of the 1.1 GHz grade: the ECO stage's clock balance raised it
  from about 380 ps to close the arrival spread. No check judges it.
- Thin margins: the standard tile's spread at SS (14.2 ps), its worst
  setup path, a scan output (+31.6 ps), its 339 hold buffers against
  400, and the narrow tile's hold (+3.7 ps) and VSS drop (2.43%).
- In a four-state simulation the bridge's acknowledge level is unknown
  until the power-up reset ends; the port accepts nothing then.
- The stress simulation of the register crossing (Release 1.6 record,
  section 2) is not part of the project.
- The tile drill (`eco/map-lock`, `signoff/tile-map-lock.toml`) names
  cells of the tile of releases 1.3 to 1.5 and runs at commit 1c1f71a,
  whose `make signoff` builds and signs it off. No drill was run on the
  narrow outline.
- The narrow tile's early check on its synthesized netlist fails where
  the narrow slice's views exist (two chain-entry exceptions match no
  path before stitching); CI passes it.
- Release 1.4's weak points stand for both outlines.

## Build

The project needs the `signoff` command (version 1.6d) on the `PATH`,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default
`/opt/orfs/flow`), the tools that `tools/README.rst` names (with their
versions and the step each runs), the Debian packages `make`, `python3`
and `patch` (`.ci/run` installs them), `rumur` for `make model`, and for
the pictures a Python with the `klayout` module named by `PYTHON_EXE`.
Every result rebuilds from committed files, and a stage is redone only
when the content of its inputs changes. `make signoff` took 3,687 s and
`make narrow` 2,288 s, side by side on 8 threads each, and fill about
8 and 6 GB. Run one make at a time in a build tree.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench with coverage and mutants, synthesis, placement, equivalence, early and floorplan checks of both outlines, four-state check, the slice drill's test) |
| `make signoff`, `make handoff` | the standard outline to GDS, the slice drill, the three sign-off runs under the release bars and the own checks, then its hand-off, in `build/` |
| `make narrow`, `make narrow-handoff` | the same for the narrow outline, with its two sign-off runs, in `build/narrow/` |
| `make timing-1ghz` | the layouts timed at 1,000 ps for the 1.0 GHz parts |
| `make OUTLINE=narrow TARGET` | any layout target for the narrow outline, such as `timing-slice timing-tile` (setup by class at placement) or `timing-classes` |
| `make metal-eco-slice METAL_ECO_slice=FOLDER` | a metal-only change on the final slice's spares (`metal-eco-tile` with `METAL_ECO_tile` for the tile) |

Each hand-off holds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC by mode, pin order, the BIST and scan map, the spare list and
SHA256SUMS. Both outlines name their cells `wsi_slice` and `wsi_tile`,
so one library holds only one of them (`doc/integration.rst`; what was
run is in `doc/handoff.rst`). An earlier release is rebuilt from a clean
checkout of its commit and checked against its record's SHA256SUMS.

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

The routed tile, M2 to M7 (`make readme-picture`, from the tile GDS of
commit 1a0e403's flow): slices 0 to 3 upright above the spine, 4 to 7
mirrored below it, spine buses on M7 over the west third.

## Targets and results

The measured figures come from the sign-off runs recorded in `runs/`:
slice run 5 at commit e50ed53 and tile run 4 at commit 1a0e403 (both
SIGNOFF PASS), the flat timing and target checks of the same layout, and
the bench. The release run of `make signoff` at commit 183d81e judged
the same layout again, and the mutant figures come from it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, SS with 5% OCV, all modes | 1.0 GHz, slack >= 0 | slice +174.8 ps, tile +52.8 ps | slice 5, tile 4 |
| Hold, FF | slack >= 0 | slice +6.1 ps, tile +7.9 ps | slice 5, tile 4 |
| Flat timing of both levels, all modes | slack >= 0 | setup +116.7 ps, hold +1.1 ps | flat timing, tile 4 layout |
| Throughput | 1,000 flits in 1,000 cycles a slice | 1,000 at depths 2, 4 and 6 | bench workload, depth check |
| West-to-east latency | at most 12 cycles | 9 | bench workload |
| Memory test | all 40 macros, at most 3,000 cycles | 1,299 cycles, 640 reads and 640 writes a macro, planted faults found | bench memory_test, macro_faults |
| Scan chains | at most 600 flops, within 10% | 113 chains of 342 to 349 (2%) | chain report |
| Slice utilization at RTL freeze | 53% | 54.5% placed, 59.7% routed | target check |
| SLVT share | at most 35% | slice 0.2%, tile level 6.0%, whole tile 0.7% | target check |
| Static IR drop | slice 0.5%, tile 2.5% of 0.7 V | slice 0.40%, tile 2.13% VDD and 2.30% VSS | slice 5, tile 4 |
| Slice cells | about 24,000 | 17,089 placed (0.71) | target check |
| Tile level cells | about 12,000 | 11,618 placed (0.97) | target check |
| Coverage | 90% lines and branches | 100% and 100% | bench |
| Mutants | 85% all, 70% control | slice 100% and 95%, tile 96.7% and 100% | bench |

## Status

Both levels are signed off. `signoff run signoff/slice.toml` gave
SIGNOFF PASS at commit e50ed53 and `signoff run signoff/tile.toml` gave
SIGNOFF PASS at commit 1a0e403, on the same slice GDS, and
`signoff/pending` holds no row. Flat timing of both levels passes in
every mode at SS and FF. `make signoff` at commit 183d81e ran both
sign-off runs (SIGNOFF PASS at each level), scan shift, the target
checks, flat timing, the four-state, depth and floorplan checks, and
ended with `signoff: 8 passed, 0 failed`. Later commits change only
records and documents. RTL freeze is declared
at commit c8f13a6, the last change to `rtl/`, with the slice outline of
150.768 x 50.760 um and the tile outline of 162.864 x 496.8 um that
follow from it (the design specification, section 8).

Closed: specification, interface specification and review table,
protocol models, RTL and reference model, self-checking bench with
coverage and mutants, constraints in three modes, both levels through
placement, clock tree, routing and GDS, the sign-off of both levels,
flat timing across both levels, scan shift through every chain, the BIST
and scan map, and the own target checks.

Open and known weak points:

- Flat hold at FF keeps only 1.1 ps at `row_credit[2]` into slice 2.
  Only the scan inputs and `bist_mode` carry the extra margin for the
  87 ps between the flat and the tile's mean arrivals (Tile sign-off
  record, section 2).
- The tile's IR drop treats each slice as point loads at the middle of
  its pins, and the M7 straps are placed for that. No flat drop analysis
  with the slices' cells was run.
- Two mutants survive: slice 90 (no reset on the stamper's write enable)
  and tile 26 (no reset on a slice's `merge_credit`). Each differs only
  at the first edge of a reset, which the interface specification holds
  for at least four cycles, and no bench run shows either of them.
- The slice and the whole tile are below their cell estimates (0.71 and
  0.73).
- Collar cells spread up to 60 um from their macros, against the planned
  6 um channel, and the slice's global route has 4 edges over the derated
  capacity.

## Use

The project needs the `signoff` command installed on the machine, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench with coverage and mutants, slice synthesis and placement, equivalence, early checks of both levels, depth, four-state and floorplan checks |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC by mode, pin order, test map into `build/handoff/` |
| `make model` | the protocol models (outside CI) |

`build/` may be a link to a folder elsewhere. Every result rebuilds from
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the staging macro's simulation model |
| `tb/` | tile testbench and the scan shift bench |
| `formal/` | Murphi models of the link messages and release pipeline |
| `constraints/` | one SDC a level, mode by `SIGNOFF_MODE` |
| `flow/` | floorplan, grid, placement, clock, routing and finishing scripts by level |
| `scripts/` | own checks, reports and pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis and equivalence scripts |

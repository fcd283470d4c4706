#!/usr/bin/env python3
# =====================================================================
# check_targets.py    Final layout against targets sign-off leaves open
# =====================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CHAIN_BALANCE, CHAIN_MAX_FLOPS, CHANNEL_MAX_UM, SLICE_MASTER,  # noqa: E402
                             STAGING_MACRO, UTILIZATION_TOLERANCE_PCT, Checks, Design,
                             is_spare, package_value, read_lef_sizes, spare_parts,
                             utilization_target)
from outlines import OUTLINES  # noqa: E402

SLVT_MAX_PCT = 35.0
SLICE_CELLS_PLANNED = 24000
TILE_CELLS_PLANNED = 12000
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\S+)", re.M)


def physical_only(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def placed_cells(design):
    return sum(1 for n, c in design.components.items()
               if c["master"] not in design.blocks and not physical_only(c["master"]) and not is_spare(n))


def spare_cells(names):
    """Spares and their ties, which every count leaves out."""
    kinds = [spare_parts(name) for name in names]
    ties = sum(1 for parts in kinds if parts and parts[1] == "tie")
    return sum(1 for parts in kinds if parts) - ties, ties


def utilization(design, spares=False):
    x0, y0, x1, y1 = design.core()
    area = 0.0
    for name, component in design.components.items():
        if not physical_only(component["master"]) and is_spare(name) == spares:
            width, height = design.sizes[component["master"]]
            area += width * height
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def flavours(path):
    with open(path) as handle:
        counts = {"R": 0, "L": 0, "SL": 0}
        names = []
        for match in CELL.finditer(handle.read()):
            names.append(match.group(3))
            if not is_spare(match.group(3)):
                counts[match.group(2)] += 1
    return counts, spare_cells(names)


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the final layout to the targets that sign-off does not measure.")
    parser.add_argument("--slice-placed", default="build/slice/3_place.def", help="placed slice DEF")
    parser.add_argument("--slice-def", default="build/slice/6_final.def")
    parser.add_argument("--tile-def", default="build/tile/6_final.def")
    parser.add_argument("--slice-netlist", default="build/slice/6_final.v")
    parser.add_argument("--tile-netlist", default="build/tile/6_final.v")
    parser.add_argument("--slice-lef", default="build/slice/abstract/wsi_slice.lef")
    parser.add_argument("--chains", default="build/release/scan_chains.csv", help="chain report")
    parser.add_argument("--outline", choices=OUTLINES, default="standard", help="slice outline of the layouts")
    arguments = parser.parse_args()

    for path in (arguments.slice_placed, arguments.slice_def, arguments.tile_def, arguments.slice_netlist,
                 arguments.tile_netlist, arguments.slice_lef, arguments.chains):
        if not os.path.isfile(path):
            print("FAIL  %s is missing" % path)
            return 1

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", STAGING_MACRO + ".lef")]
    sizes, blocks = read_lef_sizes(lefs + [arguments.slice_lef])
    slices = package_value("SLICES")
    checks = Checks()

    # Slice utilization
    placed = Design(arguments.slice_placed, sizes, blocks)
    final_slice = Design(arguments.slice_def, sizes, blocks)
    placed_pct = utilization(placed)
    target = utilization_target(arguments.outline)
    checks.expect(abs(placed_pct - target) <= UTILIZATION_TOLERANCE_PCT,
                  "slice utilization as placed %.1f%%, %s outline's target %.0f%% within %.0f points"
                  % (placed_pct, arguments.outline, target, UTILIZATION_TOLERANCE_PCT))
    print("      slice utilization as routed %.1f%%, with the clock tree and hold repair" % utilization(final_slice))
    print("      slice spares and their ties add %.2f points as placed and %.2f as routed, not counted above"
          % (utilization(placed, True), utilization(final_slice, True)))

    # SLVT share
    slice_flavours, slice_spares = flavours(arguments.slice_netlist)
    tile_flavours, tile_spares = flavours(arguments.tile_netlist)
    whole = {key: slices * slice_flavours[key] + tile_flavours[key] for key in slice_flavours}
    for level, counts in (("slice", slice_flavours), ("tile level", tile_flavours),
                          ("whole tile, %d slices" % slices, whole)):
        checks.expect(share(counts) <= SLVT_MAX_PCT, "SLVT %s: %d of %d cells, %.1f%%, limit %.0f%%"
                      % (level, counts["SL"], sum(counts.values()), share(counts), SLVT_MAX_PCT))
    for level, (spares, ties) in (("slice", slice_spares), ("tile level", tile_spares)):
        print("      SLVT %s: %d spare cells and %d tie cells of the netlist not counted" % (level, spares, ties))

    # Scan chains over the whole tile
    with open(arguments.chains) as handle:
        lengths = [int(row["length"]) for row in csv.DictReader(handle) if row["design"] == "wsi_tile"]
    if not lengths:
        checks.expect(False, "scan chains: no tile chains in %s" % arguments.chains)
    else:
        longest, shortest = max(lengths), min(lengths)
        checks.expect(longest <= CHAIN_MAX_FLOPS, "scan chains: %d chains, longest %d flops, limit %d"
                      % (len(lengths), longest, CHAIN_MAX_FLOPS))
        checks.expect(longest <= (1 + CHAIN_BALANCE) * shortest,
                      "scan chains: %d to %d flops, %.1f%% apart, limit %.0f%%"
                      % (shortest, longest, 100.0 * (longest - shortest) / shortest, 100 * CHAIN_BALANCE))

    # Channels between slices
    tile = Design(arguments.tile_def, sizes, blocks)
    copies = tile.of_master(SLICE_MASTER)
    boxes = sorted((tile.box(c) for c in copies), key=lambda box: -box[1])
    gaps = [upper[1] - lower[3] for upper, lower in zip(boxes, boxes[1:])]
    if len(copies) != slices:
        checks.expect(False, "channels: %d slices in %s, %d planned" % (len(copies), arguments.tile_def, slices))
    else:
        channels = gaps[:slices // 2 - 1] + gaps[slices // 2:]
        checks.expect(0 < min(channels) and max(channels) <= CHANNEL_MAX_UM, "channels: %s um, limit %.0f um"
                      % (" ".join("%.2f" % g for g in channels), CHANNEL_MAX_UM))
        print("      spine strip %.2f um" % gaps[slices // 2 - 1])

    # Placed cells against the size estimates
    for level, design, planned in (("slice", final_slice, SLICE_CELLS_PLANNED),
                                   ("tile level", tile, TILE_CELLS_PLANNED)):
        count = placed_cells(design)
        print("      %s: %d cells as routed, %.2f of the %d estimated" % (level, count, count / planned, planned))
        print("      %s: %d spare cells and %d tie cells as routed, not counted" % ((level,) + spare_cells(design.components)))
    total = slices * placed_cells(final_slice) + placed_cells(tile)
    planned = slices * SLICE_CELLS_PLANNED + TILE_CELLS_PLANNED
    print("      whole tile: %d cells, %.2f of the %d estimated" % (total, total / planned, planned))
    spares = [slices * a + b for a, b in zip(spare_cells(final_slice.components), spare_cells(tile.components))]
    print("      whole tile: %d spare cells and %d tie cells, not counted" % tuple(spares))

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

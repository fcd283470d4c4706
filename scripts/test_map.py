#!/usr/bin/env python3
# =====================================================================
# test_map.py         BIST and scan map by macro and chain
# =====================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, is_spare, read_lef_sizes, natural_key  # noqa: E402

STAGING_MACRO = "fakeregfile_128x64"
SLICE_MASTER = "wsi_slice"
COLUMN_BITS = 64
BIST_FAIL_BASE = 0x8020
HIERARCHY = "/"

# Farthest collar cell centre from its macro's outline, twice the
# planned 6 um channel
COLLAR_DISTANCE_MAX_UM = 12.0


# ---------------------------------------------------------------------
# RTL units
# ---------------------------------------------------------------------

def rtl_instances(folder):
    """Child instances of every RTL module, by instance name."""
    texts = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sv"):
            with open(os.path.join(folder, name)) as handle:
                text = re.sub(r"//[^\n]*", "", handle.read())
            for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
                texts[match.group(1)] = match.group(2)
    children = {}
    known = set(texts) | {STAGING_MACRO}
    for module, body in texts.items():
        children[module] = {}
        for match in re.finditer(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body):
            if match.group(1) in known:
                children[module][match.group(2)] = match.group(1)
    return children


def unit_of(register, top, children):
    """Deepest RTL instance that holds a flattened register name, and
    its module. Generate scopes between instances are kept in the path."""
    path = re.sub(r"\$.*$", "", register).split(".")[:-1]
    module, unit, pending = top, [], []
    for part in path:
        pending.append(part)
        name = re.sub(r"\[\d+\]$", "", part)
        if name in children.get(module, {}):
            module = children[module][name]
            unit += pending
            pending = []
    return ".".join(unit) or "-", module


# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

def clean(name):
    return name.replace("\\", "")


# Slices stand upright (N) or mirrored about the x axis (FS)
def to_tile(point, slice_at, orient, slice_height):
    x, y = point
    if orient not in ("N", "FS"):
        raise ValueError("slice orientation %s is not handled" % orient)
    if orient == "FS":
        y = slice_height - y
    return slice_at[0] + x, slice_at[1] + y


# Centre of a cell to the nearest point of the macro's outline, zero
# inside it
def distance_to_box(cell, box):
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def flipped(orient, slice_orient):
    if slice_orient == "N":
        return orient
    return {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}[orient]


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the BIST and scan map of the tile.")
    parser.add_argument("--slice-def", default="build/slice/6_final.def")
    parser.add_argument("--tile-def", default="build/tile/6_final.def")
    parser.add_argument("--slice-lef", default="build/slice/abstract/wsi_slice.lef")
    parser.add_argument("--chains", default="build/release/scan_chains.csv")
    parser.add_argument("--flops", default="build/release/scan_chain_flops.csv")
    parser.add_argument("--output", default="build/release/test_map.csv", help="macro and collar map")
    parser.add_argument("--scan-output", default="build/release/scan_map.csv", help="flops by chain and unit")
    parser.add_argument("--summary", default="build/release/test_map.rst")
    parser.add_argument("--collar-bound", type=float, default=COLLAR_DISTANCE_MAX_UM,
                        help="greatest distance in um of a collar cell from its macro")
    arguments = parser.parse_args()

    for path in (arguments.slice_def, arguments.tile_def, arguments.slice_lef, arguments.chains, arguments.flops):
        if not os.path.isfile(path):
            print("test_map: %s is missing" % path)
            return 1

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", STAGING_MACRO + ".lef")]
    sizes, blocks = read_lef_sizes(lefs + [arguments.slice_lef])
    slice_design = Design(arguments.slice_def, sizes, blocks)
    tile_design = Design(arguments.tile_def, sizes, blocks)
    slice_height = slice_design.die[3] - slice_design.die[1]

    # Slice copies at the tile
    copies = {}
    for name, component in tile_design.components.items():
        if component["master"] == SLICE_MASTER:
            index = int(re.search(r"\[(\d+)\]", clean(name)).group(1))
            copies[index] = (clean(name), component["at"], component["orient"])
    if not copies:
        print("test_map: no %s in %s" % (SLICE_MASTER, arguments.tile_def))
        return 1

    # Collar cells and their chains, by column
    collar_cells = defaultdict(list)
    for name, component in slice_design.components.items():
        match = re.match(r"(staging\.column\[(\d+)\]\.collar)\.", clean(name))
        if match and component["master"] != STAGING_MACRO:
            x0, y0, x1, y1 = slice_design.box(name)
            collar_cells[int(match.group(2))].append((x0, y0, x1, y1))

    with open(arguments.flops) as handle:
        flops = list(csv.DictReader(handle))
    spares = [f["flop"] for f in flops if is_spare(f["flop"].split(HIERARCHY)[-1])]
    if spares:
        print("test_map: %d spare flops in %s, which lists chain flops alone (%s)"
              % (len(spares), arguments.flops, spares[0]))
        return 1
    collar_chains = defaultdict(set)
    collar_flops = Counter()
    for flop in flops:
        if flop["design"] != "wsi_tile":
            continue
        match = re.match(r"g_slice\[(\d+)\]\.u_slice/staging\.column\[(\d+)\]\.collar\.", flop["flop"])
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            collar_chains[key].add(int(flop["chain"]))
            collar_flops[key] += 1

    macros = []
    for name in slice_design.of_master(STAGING_MACRO):
        column = int(re.search(r"column\[(\d+)\]", clean(name)).group(1))
        box = slice_design.box(name)
        cells = collar_cells[column]
        if not cells:
            print("test_map: no collar cells for %s" % clean(name))
            return 1
        centre = (sum(c[0] + c[2] for c in cells) / 2 / len(cells), sum(c[1] + c[3] for c in cells) / 2 / len(cells))
        extent = (min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells), max(c[3] for c in cells))
        distance = max(distance_to_box(c, box) for c in cells)
        macros.append((column, clean(name), box, slice_design.components[name]["orient"], centre, extent, len(cells),
                       distance))
    macros.sort()

    # ---------------------------------------------------------------------
    # Macro map
    # ---------------------------------------------------------------------

    rows = []
    for index in sorted(copies):
        copy, at, orient = copies[index]
        for column, macro, box, macro_orient, centre, extent, cells, distance in macros:
            corners = [to_tile(p, at, orient, slice_height) for p in ((box[0], box[1]), (box[2], box[3]))]
            collar_at = to_tile(centre, at, orient, slice_height)
            spread = [to_tile(p, at, orient, slice_height) for p in ((extent[0], extent[1]), (extent[2], extent[3]))]
            collar = macro.rsplit(".ram.macro", 1)[0]
            rows.append({
                "slice": index, "column": column,
                "flit_bits": "%d:%d" % (COLUMN_BITS * column + COLUMN_BITS - 1, COLUMN_BITS * column),
                "macro": copy + HIERARCHY + macro, "collar": copy + HIERARCHY + collar,
                "bist_fail": "BIST_FAIL[%d] bit %d (0x%04X)" % (index, column, BIST_FAIL_BASE + 4 * index),
                "slice_pin": "%s%sbist_fail[%d]" % (copy, HIERARCHY, column),
                "macro_llx_um": "%.3f" % min(c[0] for c in corners), "macro_lly_um": "%.3f" % min(c[1] for c in corners),
                "macro_urx_um": "%.3f" % max(c[0] for c in corners), "macro_ury_um": "%.3f" % max(c[1] for c in corners),
                "macro_orient": flipped(macro_orient, orient),
                "collar_x_um": "%.3f" % collar_at[0], "collar_y_um": "%.3f" % collar_at[1],
                "collar_llx_um": "%.3f" % min(c[0] for c in spread), "collar_lly_um": "%.3f" % min(c[1] for c in spread),
                "collar_urx_um": "%.3f" % max(c[0] for c in spread), "collar_ury_um": "%.3f" % max(c[1] for c in spread),
                "collar_distance_um": "%.3f" % distance,
                "collar_cells": cells, "collar_flops": collar_flops[(index, column)],
                "collar_chains": " ".join(str(c) for c in sorted(collar_chains[(index, column)])),
            })
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # ---------------------------------------------------------------------
    # Scan map
    # ---------------------------------------------------------------------

    children = rtl_instances("rtl")
    with open(arguments.chains) as handle:
        chains = [c for c in csv.DictReader(handle) if c["design"] == "wsi_tile"]
    counts = defaultdict(Counter)
    modules = {}
    for flop in flops:
        if flop["design"] != "wsi_tile":
            continue
        if HIERARCHY in flop["flop"]:
            copy, register = flop["flop"].split(HIERARCHY, 1)
            unit, module = unit_of(register, SLICE_MASTER, children)
        else:
            unit, module = unit_of(flop["flop"], "wsi_tile", children)
        counts[int(flop["chain"])][unit] += 1
        modules[unit] = module
    scan_rows = []
    for chain in chains:
        index = int(chain["chain"])
        for unit in sorted(counts[index], key=natural_key):
            scan_rows.append({"chain": index, "partition": chain["partition"], "instance": chain["instance"],
                              "unit": unit, "module": modules[unit], "flops": counts[index][unit]})
        if sum(counts[index].values()) != int(chain["length"]):
            print("test_map: chain %d holds %d flops in the flop list and %s in the chain report"
                  % (index, sum(counts[index].values()), chain["length"]))
            return 1
    with open(arguments.scan_output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(scan_rows[0]))
        writer.writeheader()
        writer.writerows(scan_rows)

    # ---------------------------------------------------------------------
    # Summary
    # ---------------------------------------------------------------------

    write_summary(arguments.summary, rows, chains, counts, modules, arguments.collar_bound)
    print("test_map: %d macros in %d slices, %d chains, written to %s, %s and %s"
          % (len(rows), len(copies), len(chains), arguments.output, arguments.scan_output, arguments.summary))

    # ---------------------------------------------------------------------
    # Collar distance
    # ---------------------------------------------------------------------

    failed = 0
    for column, macro, _, _, _, _, _, distance in macros:
        if distance > arguments.collar_bound:
            print("test_map: FAIL collar of column %d has a cell %.3f um from %s, over the bound of %.1f um"
                  % (column, distance, macro, arguments.collar_bound))
            failed += 1
        else:
            print("test_map: collar of column %d lies within %.3f um of its macro" % (column, distance))
    return 1 if failed else 0


def table(header, lines):
    widths = [max(len(str(v)) for v in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(v).ljust(w) for v, w in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule, ""])


def write_summary(path, rows, chains, counts, modules, bound):
    first = [r for r in rows if r["slice"] == 0]
    per_slice = sum(1 for c in chains if c["instance"] == "g_slice[0].u_slice")
    spine_chains = [int(c["chain"]) for c in chains if c["partition"] == "spine"]
    slice_units = Counter()
    slice_chains = defaultdict(set)
    spine_units = Counter()
    for chain in chains:
        index = int(chain["chain"])
        for unit, flops in counts[index].items():
            if chain["partition"] == "slice":
                if chain["instance"] == "g_slice[0].u_slice":
                    slice_units[unit] += flops
                    slice_chains[unit].add(index)
            else:
                spine_units[unit] += flops
    lines = [
        "..",
        "   Written by scripts/test_map.py from the final netlists and DEFs.",
        "",
        "#############################",
        "Tupungato-WSI test map",
        "#############################",
        "",
        "1 Memory test",
        "=============",
        "",
        "Each staging macro is tested by the collar of its column, which compares",
        "its read data and holds a sticky fail flag. The flag of column k of",
        "slice s is bit k of BIST_FAIL[s] and of the slice's bist_fail output.",
        "Every slice has the same five columns, and the columns of slice 0 are",
        "given in the following table, at tile coordinates in um. The collar",
        "is placed as the mean and the extent of its cells, and its distance",
        "is that of its farthest cell centre from the macro's outline, held to",
        "%.1f um. The other slices are listed in test_map.csv." % bound,
        "",
        table(["Column", "Flit bits", "Collar", "Fail flag", "Macro x", "Collar x, mean", "Collar x, extent",
               "Distance (um)"],
              [[r["column"], r["flit_bits"], r["collar"].split(HIERARCHY)[1], r["bist_fail"],
                "%s to %s" % (r["macro_llx_um"], r["macro_urx_um"]), r["collar_x_um"],
                "%s to %s" % (r["collar_llx_um"], r["collar_urx_um"]), r["collar_distance_um"]] for r in first]),
        "2 Scan chains",
        "=============",
        "",
        "Slice s holds chains %ds to %ds+%d and the spine holds chain%s %s. The"
        % (per_slice, per_slice, per_slice - 1, "s" if len(spine_chains) > 1 else "", span(spine_chains)),
        "flops of slice 0 are given by RTL unit in the following table, with",
        "the chains that hold them. The chains of every other slice hold the",
        "same units at an offset of %d a slice. scan_map.csv gives the count" % per_slice,
        "of every unit on every chain.",
        "",
        table(["Unit", "Module", "Flops", "Chains"],
              [[u, modules[u], slice_units[u], span(slice_chains[u])]
               for u in sorted(slice_units, key=natural_key)]),
        "The flops of the spine chain are given by unit in the following table.",
        "",
        table(["Unit", "Module", "Flops"],
              [[u, modules[u], spine_units[u]] for u in sorted(spine_units, key=natural_key)]),
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def span(indices):
    ordered = sorted(indices)
    if ordered == list(range(ordered[0], ordered[-1] + 1)) and len(ordered) > 2:
        return "%d to %d" % (ordered[0], ordered[-1])
    return " ".join(str(i) for i in ordered)


if __name__ == "__main__":
    sys.exit(main())

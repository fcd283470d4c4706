#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py  Placed slice and tile against floorplan targets
# =====================================================================

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outlines import OUTLINES, outline_value  # noqa: E402

UTILIZATION_TOLERANCE_PCT = 4.0
MACRO_HALO_UM = 1.0
CHANNEL_MAX_UM = 12.0
TAP_DISTANCE_UM = 30.0
CHAIN_MAX_FLOPS = 600
CHAIN_BALANCE = 0.10
SLICE_TOP_LAYER = "M6"
TILE_TOP_LAYER = "M7"
STAGING_MACRO = "fakeregfile_128x64"
SLICE_MASTER = "wsi_slice"
SLICES = 8
ROW_HEIGHT_UM = 0.27

# Spare cells by kind, with the ties that hold their inputs low
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z]+[0-9]*)_([0-9]+)$")
SPARE_MASTERS = {
    "flop":    "SDFHx1_ASAP7_75t_R",
    "cfgflop": "SDFHx1_ASAP7_75t_R",
    "inv":     "INVx2_ASAP7_75t_R",
    "buf":     "BUFx2_ASAP7_75t_R",
    "nand2":   "NAND2x1_ASAP7_75t_R",
    "nor2":    "NOR2x1_ASAP7_75t_R",
    "aoi21":   "AOI21x1_ASAP7_75t_R",
    "oai21":   "OAI21x1_ASAP7_75t_R",
    "xor2":    "XOR2x2_ASAP7_75t_R",
    "xnor2":   "XNOR2x2_ASAP7_75t_R",
    "select":  "AO221x1_ASAP7_75t_R",
    "tie":     "TIELOx1_ASAP7_75t_R",
}
SLICE_SPARES = {"flop": 15, "inv": 45, "buf": 30, "nand2": 30, "nor2": 30, "aoi21": 30, "oai21": 30,
                "xor2": 15, "xnor2": 15, "select": 30}
TILE_SPARES = {"flop": 6, "cfgflop": 6, "inv": 69, "buf": 63, "nand2": 12, "nor2": 12, "aoi21": 12,
               "oai21": 12, "xor2": 6, "xnor2": 6, "select": 12}
SLICE_SPARE_TIES = 30
TILE_SPARE_TIES = 63
SLICE_CLUSTER_KINDS = ("flop", "inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "xnor2", "select")
TILE_CLUSTER_KINDS = SLICE_CLUSTER_KINDS + ("cfgflop",)
SPARE_FLOP_REACH_UM = 30.0
SPARE_GATE_REACH_UM = 40.0
SLICE_FLOPS = ("SDFH", "DFF")
TILE_FLOPS = ("SDFH", "DFF", "DLL")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# ---------------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "BLOCK;"):
                    blocks.add(macro)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def statements(text):
    return [s.split() for s in re.split(r"\s;\s", " " + text + " ") if s.strip()]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path, sizes, blocks):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, nx, ny, sx, sy = match.groups()
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x0, y0, x0 + int(nx) * int(sx) / self.dbu, y0 + ROW_HEIGHT_UM))
        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            status, location, orient, halo = None, None, None, None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu)
                    orient = words[i + 5]
                elif word == "HALO":
                    halo = [int(v) / self.dbu for v in words[i + 1:i + 5]]
            self.components[name] = {"master": master, "status": status, "at": location, "orient": orient,
                                     "halo": halo}
        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            pin = {"layer": None, "at": None, "use": "SIGNAL", "direction": None}
            for i, word in enumerate(words):
                if word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[i + 1]
                elif word in ("PLACED", "FIXED") and pin["at"] is None:
                    pin["at"] = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu)
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
            self.pins[words[1]] = pin
        self.nets = {}
        self.net_of = {}
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            net = words[1]
            members = []
            for match in re.finditer(r"\(\s+(\S+)\s+(\S+)\s+\)", " ".join(words[2:])):
                members.append((match.group(1), match.group(2)))
                self.net_of[(match.group(1), match.group(2))] = net
            self.nets[net] = members
        self.sizes = sizes
        self.blocks = blocks

    def box(self, name):
        component = self.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return (x, y, x + width, y + height)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def of_master(self, master):
        found = [n for n, c in self.components.items() if c["master"] == master]
        return sorted(found, key=natural_key)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus(design, name):
    found = []
    for pin in design.pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            found.append((int(match.group(1)), pin))
    return [pin for _, pin in sorted(found)]


# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------

def spare_parts(name):
    """Cluster and kind of a spare or tie, or None for any other cell."""
    match = SPARE_NAME.match(name.replace("\\", ""))
    return (match.group(1), match.group(2)) if match else None


def is_spare(name):
    return spare_parts(name) is not None


def spare_plan(level):
    if level == "slice":
        return SLICE_SPARES, SLICE_SPARE_TIES, SLICE_CLUSTER_KINDS, SLICE_FLOPS
    return TILE_SPARES, TILE_SPARE_TIES, TILE_CLUSTER_KINDS, TILE_FLOPS


def centre(design, name):
    x0, y0, x1, y1 = design.box(name)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


class Spares:
    """Spares and ties of one level, their clusters and the distances
    that the plan bounds."""

    def __init__(self, design, level):
        self.design = design
        self.level = level
        self.counts, self.ties_planned, self.cluster_kinds, self.flop_masters = spare_plan(level)
        self.cells = {}
        self.strays = []
        self.unplaced = []
        for name, component in design.components.items():
            plain = name.replace("\\", "")
            if not plain.startswith("spare_"):
                continue
            parts = spare_parts(plain)
            if parts is None:
                self.strays.append(plain)
                continue
            if component["at"] is None:
                self.unplaced.append(plain)
                continue
            self.cells[plain] = {"name": name, "cluster": parts[0], "kind": parts[1],
                                 "master": component["master"], "at": centre(design, name),
                                 "corner": component["at"], "orient": component["orient"]}

    def of_kind(self, kind):
        return [c for c in self.cells.values() if c["kind"] == kind]

    def kind_counts(self):
        counts = defaultdict(int)
        for cell in self.cells.values():
            counts[cell["kind"]] += 1
        return counts

    def wrong_masters(self):
        return sorted(name for name, c in self.cells.items() if SPARE_MASTERS.get(c["kind"]) != c["master"])

    def clusters(self):
        """Spares of each cluster, ties left out, with the centroid and
        whether the cluster holds every kind of the level's recipe."""
        found = defaultdict(list)
        for cell in self.cells.values():
            if cell["kind"] != "tie":
                found[cell["cluster"]].append(cell)
        clusters = {}
        for name, members in found.items():
            xs = [m["at"][0] for m in members]
            ys = [m["at"][1] for m in members]
            kinds = {m["kind"] for m in members}
            clusters[name] = {"members": members, "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
                              "complete": set(self.cluster_kinds) <= kinds}
        return clusters

    def flop_reach(self):
        """Largest distance from a flop that is no spare to the farthest
        member of its best complete cluster, with that flop and cluster."""
        # Manhattan distance is the larger of |du| and |dv| with u = x + y
        # and v = x - y, so a cluster reduces to the extremes of u and v.
        spans = []
        for name, cluster in self.clusters().items():
            if not cluster["complete"]:
                continue
            us = [m["at"][0] + m["at"][1] for m in cluster["members"]]
            vs = [m["at"][0] - m["at"][1] for m in cluster["members"]]
            spans.append((name, min(us), max(us), min(vs), max(vs)))
        worst, worst_flop, worst_cluster = 0.0, None, None
        for name, component in self.design.components.items():
            if not component["master"].startswith(self.flop_masters) or is_spare(name):
                continue
            x, y = centre(self.design, name)
            u, v = x + y, x - y
            best, best_cluster = float("inf"), None
            for cluster, u0, u1, v0, v1 in spans:
                distance = max(u - u0, u1 - u, v - v0, v1 - v)
                if distance < best:
                    best, best_cluster = distance, cluster
            if best > worst or worst_flop is None:
                worst, worst_flop, worst_cluster = best, name.replace("\\", ""), best_cluster
        return worst, worst_flop, worst_cluster

    def gate_reach(self, kind):
        """Largest distance from a standard cell to its nearest spare of
        one kind, with that cell."""
        targets = [c["at"] for c in self.of_kind(kind)]
        worst, worst_cell = 0.0, None
        for name, component in self.design.components.items():
            master = component["master"]
            if not STANDARD_CELL.search(master) or master.startswith(PHYSICAL) or is_spare(name):
                continue
            x, y = centre(self.design, name)
            nearest = min((abs(x - tx) + abs(y - ty) for tx, ty in targets), default=float("inf"))
            if nearest > worst or worst_cell is None:
                worst, worst_cell = nearest, name.replace("\\", "")
        return worst, worst_cell

    def area(self):
        return sum(self.design.sizes[c["master"]][0] * self.design.sizes[c["master"]][1] for c in self.cells.values())


def distance_text(value):
    return "%.1f um" % value if value != float("inf") else "none placed"


def kind_line(counts, kinds):
    return " ".join("%s %d" % (kind, counts.get(kind, 0)) for kind in kinds)


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print("pass  " + text)
        else:
            self.failed += 1
            print("FAIL  " + text)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def flow_setting(path, pattern):
    with open(path) as handle:
        match = re.search(pattern, handle.read())
    return match.group(1) if match else None


def package_value(name):
    with open("rtl/wsi_pkg.sv") as handle:
        return int(re.search(r"localparam int %s\s*=\s*(\d+)" % name, handle.read()).group(1))


def check_keep_outs(checks, design, level, blocks):
    halos = [design.components[b]["halo"] for b in blocks]
    checks.expect(all(h is not None and min(h) >= MACRO_HALO_UM - 1e-3 for h in halos),
                  "%s: every %s has a keep-out of at least %.1f um" % (level, design.components[blocks[0]]["master"],
                                                                     MACRO_HALO_UM))
    zones = []
    for block, halo in zip(blocks, halos):
        x0, y0, x1, y1 = design.box(block)
        left, bottom, right, top = halo or [MACRO_HALO_UM] * 4
        zones.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    intruders = []
    for name, component in design.components.items():
        if component["master"] in design.blocks:
            continue
        cx0, cy0, cx1, cy1 = design.box(name)
        for zx0, zy0, zx1, zy1 in zones:
            if cx1 > zx0 + 1e-3 and cx0 < zx1 - 1e-3 and cy1 > zy0 + 1e-3 and cy0 < zy1 - 1e-3:
                intruders.append(name)
    checks.expect(not intruders, "%s: %d cells inside the keep-outs%s"
                  % (level, len(intruders), (" (" + intruders[0] + ")") if intruders else ""))


def check_taps(checks, design, level):
    taps = defaultdict(list)
    for name, component in design.components.items():
        if component["master"].startswith("TAPCELL"):
            x0, y0, x1, y1 = design.box(name)
            taps[round(y0, 3)].append((x0 + x1) / 2)
    for row in taps.values():
        row.sort()
    farthest, worst = 0.0, None
    for name, component in design.components.items():
        if component["master"] in design.blocks or component["master"].startswith("TAPCELL"):
            continue
        x0, y0, x1, y1 = design.box(name)
        row = taps.get(round(y0, 3), [])
        center = (x0 + x1) / 2
        at = bisect.bisect_left(row, center)
        nearest = min((abs(center - row[i]) for i in (at - 1, at) if 0 <= i < len(row)), default=float("inf"))
        if nearest > farthest:
            farthest, worst = nearest, name
    checks.expect(farthest <= TAP_DISTANCE_UM, "%s: every cell within %.1f um of a tap in its row, limit %.0f um%s"
                  % (level, farthest, TAP_DISTANCE_UM, "" if farthest <= TAP_DISTANCE_UM else " (" + worst + ")"))


def check_layers(checks, design, level, top):
    signal_layers = {p["layer"] for p in design.pins.values() if p["use"] not in ("POWER", "GROUND")}
    highest = max(signal_layers, key=layer_number)
    checks.expect(layer_number(highest) <= layer_number(top),
                  "%s: signal pins up to %s, limit %s" % (level, highest, top))
    routing = flow_setting("flow/%s/place.tcl" % level, r"set_routing_layers\s+-signal\s+\S+-(M\d+)")
    checks.expect(routing == top, "%s: router signal layers end at %s, target %s" % (level, routing, top))


def check_pin_column(checks, design, level, ports, edge, layers):
    positions = []
    for port in ports:
        pin = design.pins[port]
        x, y = pin["at"]
        on_edge = abs(x - (design.die[0] if edge == "west" else design.die[2])) < 0.5
        if not on_edge or pin["layer"] not in layers:
            checks.expect(False, "%s: %s at (%.2f, %.2f) on %s, expected %s edge on %s"
                          % (level, port, x, y, pin["layer"], edge, "/".join(layers)))
            return
        positions.append(y)
    descending = all(a > b for a, b in zip(positions, positions[1:]))
    checks.expect(descending, "%s: %d %s pins on the %s edge in bit order" % (level, len(ports), ports[0].split("[")[0], edge))


def utilization_target(outline):
    """Slice utilization of an outline, in percent, from the flow's table."""
    return 100.0 * float(outline_value(outline, "utilization"))


def check_slice(checks, design, outline):
    level = "slice"
    target = utilization_target(outline)
    x0, y0, x1, y1 = design.core()
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for name, component in design.components.items():
        width, height = design.sizes[component["master"]]
        if component["master"] in design.blocks:
            macro_area += width * height
        elif is_spare(name):
            spare_area += width * height
        elif not component["master"].startswith("TAPCELL"):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                  "slice: utilization %.1f%%, %s outline's target %.0f%% within %.0f points"
                  % (utilization, outline, target, UTILIZATION_TOLERANCE_PCT))
    print("      slice: spares and their ties add %.2f points of utilization, not counted above"
          % (100.0 * spare_area / core_area))
    unplaced = [n for n, c in design.components.items() if c["status"] is None]
    checks.expect(not unplaced, "slice: %d instances unplaced" % len(unplaced))
    check_taps(checks, design, level)

    # Macros
    macros = design.of_master(STAGING_MACRO)
    checks.expect(len(macros) == 5, "slice: %d staging macros" % len(macros))
    boxes = [design.box(m) for m in macros]
    checks.expect(all(design.components[m]["orient"] == "N" for m in macros),
                  "slice: macro orientations %s, all R0 with pins west"
                  % " ".join(design.components[m]["orient"] for m in macros))
    checks.expect(all(abs(b[3] - y1) < 0.01 for b in boxes),
                  "slice: macro tops %s flush with the core top %.3f"
                  % (" ".join("%.3f" % b[3] for b in boxes), y1))
    checks.expect(all(a[0] < b[0] for a, b in zip(boxes, boxes[1:])),
                  "slice: macros west to east in column order")
    check_keep_outs(checks, design, level, macros)

    # Pins
    check_pin_column(checks, design, level, bus(design, "link_flit") + ["link_valid", "link_credit", "link_ready"],
                     "west", ("M4",))
    check_pin_column(checks, design, level, bus(design, "row_flit") + ["row_valid", "row_credit", "row_ready"],
                     "east", ("M4",))
    south = {}
    for port, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = port.split("_")[0] if not port.startswith("core_") else port.split("[")[0]
        if group in ("merge", "csr", "bist", "scan", "core_clk", "core_rst"):
            if abs(pin["at"][1] - design.die[1]) < 0.5:
                south.setdefault(group, []).append(pin["at"][0])
            else:
                checks.expect(False, "slice: %s on the south edge" % port)
    width = design.die[2] - design.die[0]
    checks.expect(set(south) == {"merge", "csr", "bist", "scan", "core_clk", "core_rst"},
                  "slice: merge, csr, bist, scan, clock and reset pins on the south edge")
    others = [x for g, xs in south.items() if g not in ("scan",) for x in xs]
    checks.expect(max(south["scan"]) < min(others), "slice: scan pins at the west end of the south edge")
    checks.expect(min(south["merge"]) > max(south["csr"] + south["bist"]),
                  "slice: merge pins east of the csr and bist pins")
    checks.expect(abs(south["core_clk"][0] - (design.die[0] + width / 2)) < 0.05 * width,
                  "slice: core_clk at %.2f um, middle %.2f um" % (south["core_clk"][0], width / 2))
    check_layers(checks, design, level, SLICE_TOP_LAYER)
    supply_layers = {p["layer"] for p in design.pins.values() if p["use"] in ("POWER", "GROUND")}
    checks.expect(supply_layers == {SLICE_TOP_LAYER}, "slice: supply pins on %s" % " ".join(sorted(supply_layers)))


def check_tile(checks, design):
    level = "tile"
    slices = design.of_master(SLICE_MASTER)
    checks.expect(len(slices) == SLICES, "tile: %d slices" % len(slices))
    boxes = [design.box(s) for s in slices]
    orients = [design.components[s]["orient"] for s in slices]
    checks.expect(orients == ["N"] * (SLICES // 2) + ["FS"] * (SLICES // 2),
                  "tile: orientations %s, upright above the spine and mirrored below" % " ".join(orients))
    checks.expect(all(a[1] > b[1] for a, b in zip(boxes, boxes[1:])), "tile: slices north to south in slice order")
    gaps = [a[1] - b[3] for a, b in zip(boxes, boxes[1:])]
    spine = gaps[SLICES // 2 - 1]
    channels = gaps[:SLICES // 2 - 1] + gaps[SLICES // 2:]
    checks.expect(max(channels) <= CHANNEL_MAX_UM and min(channels) > 0,
                  "tile: channels %s um, limit %.0f um" % (" ".join("%.2f" % c for c in channels), CHANNEL_MAX_UM))
    checks.expect(spine > max(channels), "tile: spine strip %.2f um between slices 3 and 4" % spine)
    check_keep_outs(checks, design, level, slices)
    west = bus(design, "link_flit")
    east = bus(design, "row_flit")
    for name, ports, edge in (("link", west, "west"), ("row", east, "east")):
        bad = [p for p in ports if abs(design.pins[p]["at"][0] - (design.die[0] if edge == "west" else design.die[2])) > 0.5]
        checks.expect(not bad and len(ports) == 320 * SLICES, "tile: %d %s_flit pins on the %s edge" % (len(ports), name, edge))
        order = True
        for s in range(SLICES):
            ys = [design.pins[p]["at"][1] for p in ports[320 * s:320 * (s + 1)]]
            inside = all(boxes[s][1] - 0.5 <= y <= boxes[s][3] + 0.5 for y in ys)
            order = order and inside and (all(a > b for a, b in zip(ys, ys[1:])) if s < SLICES // 2
                                          else all(a < b for a, b in zip(ys, ys[1:])))
        checks.expect(order, "tile: %s_flit pins beside their slice in bit order" % name)
    spine_pins = [p for p in design.pins if p.split("_")[0] in ("reg", "bist") or p.startswith("scan_")
                  or p in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n")]
    low, high = boxes[SLICES // 2][3], boxes[SLICES // 2 - 1][1]
    bad = [p for p in spine_pins
           if abs(design.pins[p]["at"][0] - design.die[0]) > 0.5 or not low - 0.5 <= design.pins[p]["at"][1] <= high + 0.5]
    checks.expect(not bad, "tile: %d register, scan, BIST, clock and reset pins on the west edge at the spine%s"
                  % (len(spine_pins), (" (" + bad[0] + " is not)") if bad else ""))
    check_taps(checks, design, level)
    check_layers(checks, design, level, TILE_TOP_LAYER)


def check_spares(checks, design, level, label):
    spares = Spares(design, level)
    counts = spares.kind_counts()
    planned = spares.counts
    total = sum(counts[k] for k in counts if k != "tie")
    others = sorted(k for k in counts if k not in planned and k != "tie")
    checks.expect(not spares.strays, "%s spares: %d cells named spare_ outside the naming rule%s"
                  % (label, len(spares.strays), (" (" + spares.strays[0] + ")") if spares.strays else ""))
    checks.expect(not spares.unplaced, "%s spares: %d unplaced%s" % (label, len(spares.unplaced),
                  (" (" + spares.unplaced[0] + ")") if spares.unplaced else ""))
    checks.expect(all(counts.get(k, 0) == n for k, n in planned.items()) and not others,
                  "%s spares: %d by kind %s%s, plan %d by kind %s"
                  % (label, total, kind_line(counts, planned), "".join(" %s %d" % (k, counts[k]) for k in others),
                     sum(planned.values()), kind_line(planned, planned)))
    checks.expect(counts.get("tie", 0) == spares.ties_planned, "%s spares: %d tie cells, plan %d"
                  % (label, counts.get("tie", 0), spares.ties_planned))
    wrong = spares.wrong_masters()
    checks.expect(not wrong, "%s spares: %d cells on another master than their kind's%s"
                  % (label, len(wrong), (" (%s is %s)" % (wrong[0], spares.cells[wrong[0]]["master"])) if wrong else ""))
    clusters = spares.clusters()
    complete = sum(1 for c in clusters.values() if c["complete"])
    print("      %s spares: %d clusters, %d of them complete" % (label, len(clusters), complete))
    reach, flop, cluster = spares.flop_reach()
    checks.expect(reach <= SPARE_FLOP_REACH_UM, "%s spares: largest flop to complete cluster %s (bound %.0f)%s"
                  % (label, distance_text(reach), SPARE_FLOP_REACH_UM,
                     "" if reach <= SPARE_FLOP_REACH_UM else " at %s, nearest %s" % (flop, cluster or "none")))
    inverter, inverter_cell = spares.gate_reach("inv")
    buffer, buffer_cell = spares.gate_reach("buf")
    passed = inverter <= SPARE_GATE_REACH_UM and buffer <= SPARE_GATE_REACH_UM
    checks.expect(passed, "%s spares: largest cell to spare inverter %s, to spare buffer %s (bound %.0f)%s"
                  % (label, distance_text(inverter), distance_text(buffer), SPARE_GATE_REACH_UM,
                     "" if passed else " at %s" % (inverter_cell if inverter > SPARE_GATE_REACH_UM else buffer_cell)))


# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

def trace_chain(design, start, end_port):
    """Scan flops of a chain in order, or None where it breaks."""
    net = design.net_of.get(("PIN", start))
    members = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        following = None
        frontier = [net]
        while frontier and following is None:
            current = frontier.pop()
            for inst, pin in design.nets[current]:
                if inst == "PIN":
                    if pin == end_port:
                        return members
                    continue
                master = design.components[inst]["master"]
                if pin == "SI" and master.startswith("SDFH"):
                    following = design.net_of.get((inst, "QN"))
                    members.append(inst)
                    break
                if (pin == "A" and master.startswith(("BUF", "HB", "INV"))) or (pin == "D" and master.startswith("DLL")):
                    output = design.net_of.get((inst, "Y" if pin == "A" else "Q"))
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append(output)
        net = following
    return None


def check_chains(checks, design, level, count):
    inputs, outputs = bus(design, "scan_in"), bus(design, "scan_out")
    chains = []
    for port_in, port_out in zip(inputs, outputs):
        members = trace_chain(design, port_in, port_out)
        checks.expect(members is not None, "%s: chain %s to %s traced%s" % (level, port_in, port_out,
                      "" if members is None else ", %d flops" % len(members)))
        chains.append(members or [])
    checks.expect(len(inputs) == count, "%s: %d chains, %d planned" % (level, len(inputs), count))
    check_chain_members(checks, design, level, chains)
    return [len(members) for members in chains]


def check_chain_members(checks, design, level, chains):
    """Every scan flop but the spares on a chain, and no spare on one."""
    flops = {n for n, c in design.components.items() if c["master"].startswith("SDFH")}
    spares = {n for n in flops if is_spare(n)}
    chained = {n for members in chains for n in members}
    own = len((flops - spares) & chained)
    checks.expect(own == len(flops - spares), "%s: %d of %d scan flops on chains" % (level, own, len(flops - spares)))
    stray = sorted(spares & chained)
    if stray:
        checks.expect(False, "%s: %d of %d scan flops of spare cells on a chain (%s)"
                      % (level, len(stray), len(spares), stray[0].replace("\\", "")))
    else:
        print("      %s spares: %d scan flops of spare cells, on no chain" % (level, len(spares)))


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds placed DEFs to the floorplan and scan targets, "
                                                 "and final DEFs to the spare plan.")
    parser.add_argument("--slice", help="placed slice DEF")
    parser.add_argument("--tile", help="placed tile DEF, checked with the slice")
    parser.add_argument("--slice-lef", default="build/slice/abstract/wsi_slice.lef")
    parser.add_argument("--outline", choices=OUTLINES, default="standard", help="slice outline of the DEFs")
    parser.add_argument("--slice-final", help="final slice DEF, held to the spare plan alone")
    parser.add_argument("--tile-final", help="final tile DEF, held to the spare plan alone")
    arguments = parser.parse_args()
    if not (arguments.slice or arguments.slice_final or arguments.tile_final):
        parser.error("no DEF to check")
    if arguments.tile and not arguments.slice:
        parser.error("--tile needs --slice, since the chain balance spans both levels")

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", STAGING_MACRO + ".lef")]
    checks = Checks()
    sizes, blocks = read_lef_sizes(lefs)

    # Placed layouts
    if arguments.slice:
        slice_design = Design(arguments.slice, sizes, blocks)
        check_slice(checks, slice_design, arguments.outline)
        check_spares(checks, slice_design, "slice", "slice")
        slice_chains = check_chains(checks, slice_design, "slice", package_value("SLICE_CHAINS"))
        all_chains = list(slice_chains)

    if arguments.tile:
        tile_sizes, tile_blocks = read_lef_sizes(lefs + [arguments.slice_lef])
        tile_design = Design(arguments.tile, tile_sizes, tile_blocks)
        check_tile(checks, tile_design)
        check_spares(checks, tile_design, "tile", "tile")
        spine_in = bus(tile_design, "scan_in")[-package_value("SPINE_CHAINS"):]
        spine_out = bus(tile_design, "scan_out")[-package_value("SPINE_CHAINS"):]
        spine_chains = []
        for port_in, port_out in zip(spine_in, spine_out):
            members = trace_chain(tile_design, port_in, port_out)
            checks.expect(members is not None, "tile: spine chain %s to %s traced%s" % (port_in, port_out,
                          "" if members is None else ", %d flops" % len(members)))
            spine_chains.append(members or [])
            all_chains.append(len(members or []))
        check_chain_members(checks, tile_design, "tile", spine_chains)

    if arguments.slice:
        longest, shortest = max(all_chains), min(all_chains)
        checks.expect(longest <= CHAIN_MAX_FLOPS, "chains: longest %d flops, limit %d" % (longest, CHAIN_MAX_FLOPS))
        checks.expect(shortest > 0 and longest <= (1 + CHAIN_BALANCE) * shortest,
                      "chains: %d to %d flops, balanced within %.0f%%" % (shortest, longest, 100 * CHAIN_BALANCE))

    # Final layouts, held to the spare plan alone. Standard cells are told
    # by their master's name, so the tile needs no slice view here.
    for level, path in (("slice", arguments.slice_final), ("tile", arguments.tile_final)):
        if path:
            check_spares(checks, Design(path, sizes, blocks), level, level + " final")

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

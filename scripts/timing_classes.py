#!/usr/bin/env python3
# =====================================================================
# timing_classes.py   Setup paths of a level sorted into classes
# =====================================================================
"""Sort the worst setup path of every endpoint into the classes of the
speed grade's baseline, and split each class's worst path into stages.

  timing_classes.py worst --block B ENDPOINTS
      prints "class startpoint endpoint" for the worst path of each
      class (read by scripts/timing_classes.tcl)
  timing_classes.py report --block B --modes func,mbist DIR [--csv F]
      prints, for each mode, the failing endpoints and their total
      negative slack by class, and each class's worst path split into
      the launch clock, the start arc, the logic, the wire with its
      repeaters and the capture clock

ENDPOINTS is the endpoint list that scripts/timing_classes.tcl writes.
A line that cannot be read, a missing file or a class path that is not
in the folder stops the script with exit 1.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SLICE_CLASSES = ["scan_outputs", "memory_test", "slice_ports", "slice_internal"]
TILE_CLASSES = ["crossings", "scan_outputs", "announce_credit", "release", "register",
                "memory_test", "slice_ports", "tile_ports", "tile_internal"]

TITLES = {
    "crossings": "paths between the two clocks",
    "scan_outputs": "scan outputs",
    "announce_credit": "announce and credit into the merge",
    "release": "release out of the spine",
    "register": "register port and bridge",
    "memory_test": "memory test",
    "slice_ports": "slice ports",
    "slice_internal": "slice internal",
    "tile_ports": "tile ports",
    "tile_internal": "tile internal",
}

# Cells whose arcs count as wire: buffers, inverters and delay cells
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"timing_classes: {message}", file=sys.stderr)
    sys.exit(1)


def is_port(name):
    return "/" not in name


def read_endpoints(path):
    rows = []
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 5:
            fail(f"{path}:{number}: too few fields")
        try:
            slack = float(words[0])
        except ValueError:
            fail(f"{path}:{number}: slack '{words[0]}' is not a number")
        rows.append({"slack": slack, "launch": words[1], "capture": words[2],
                     "start": words[3], "end": words[4], "pins": words[5:]})
    return rows


def classify(block, mode, row):
    start, end, pins = row["start"], row["end"], row["pins"]
    names = [start, end] + pins
    if block == "slice":
        if end.startswith("scan_out"):
            return "scan_outputs"
        if (is_port(start) and start.startswith("bist_")) or (is_port(end) and end.startswith("bist_")):
            return "memory_test"
        if mode == "mbist" and (".collar." in start or ".collar." in end):
            return "memory_test"
        if is_port(start) or is_port(end):
            return "slice_ports"
        return "slice_internal"
    if row["launch"] != "-" and row["capture"] != "-" and row["launch"] != row["capture"]:
        return "crossings"
    if end.startswith("scan_out"):
        return "scan_outputs"
    if any(name.endswith("/merge_announce") or name.endswith("/merge_credit") for name in names):
        return "announce_credit"
    if end.endswith("/merge_release"):
        return "release"
    if any("u_register_port" in name or "u_register_bridge" in name for name in names) \
            or (is_port(start) and start.startswith("reg_")) or (is_port(end) and end.startswith("reg_")):
        return "register"
    if any("u_bist_controller" in name or name.split("/")[-1].startswith("bist_") for name in names):
        return "memory_test"
    if any(name.startswith("g_slice") for name in names):
        return "slice_ports"
    if is_port(start) or is_port(end):
        return "tile_ports"
    return "tile_internal"


def mode_of(path):
    match = re.search(r"endpoints_(\w+)\.txt$", str(path))
    if not match:
        fail(f"{path}: not an endpoint list of a mode")
    return match.group(1)


def worst_by_class(block, mode, rows):
    worst = {}
    for row in rows:
        name = classify(block, mode, row)
        if name not in worst or row["slack"] < worst[name]["slack"]:
            worst[name] = row
    return worst


def stage_split(report):
    """Launch clock, start arc, logic, wire and repeaters, capture clock,
    the rest of the required time, and the slack, in ps"""
    checks = report.get("checks")
    if not checks:
        fail("a worst-path report holds no path")
    check = checks[0]
    for key in ("source_path", "required_time", "slack", "data_arrival_time"):
        if key not in check:
            fail(f"a worst-path report has no '{key}'")
    ps = 1e12
    clock_path = check.get("source_clock_path") or []
    # Clock latencies count from the clock's edge at its source, the
    # first point of each clock path
    edge = clock_path[0]["arrival"] * ps if clock_path else 0.0
    launch = (clock_path[-1]["arrival"] * ps - edge) if clock_path else 0.0
    points = check["source_path"]
    start_arc = points[0]["arrival"] * ps - launch - edge
    logic = wire = 0.0
    for before, after in zip(points, points[1:]):
        delay = (after["arrival"] - before["arrival"]) * ps
        same_instance = before["instance"] and before["instance"] == after["instance"]
        if not same_instance:
            wire += delay
        elif REPEATER.match(after.get("cell", "")):
            wire += delay
        else:
            logic += delay
    target = check.get("target_clock_path") or []
    capture_edge = target[0]["arrival"] * ps if target else 0.0
    capture = (target[-1]["arrival"] * ps - capture_edge) if target else 0.0
    required = check["required_time"] * ps
    return {"launch": launch, "start": start_arc, "logic": logic, "wire": wire,
            "capture": capture, "rest": required - capture - capture_edge, "edge": edge,
            "arrival": check["data_arrival_time"] * ps, "required": required,
            "slack": check["slack"] * ps, "startpoint": check.get("startpoint", ""),
            "endpoint": check.get("endpoint", "")}


def command_worst(args):
    rows = read_endpoints(args.endpoints)
    mode = mode_of(args.endpoints)
    worst = worst_by_class(args.block, mode, rows)
    order = SLICE_CLASSES if args.block == "slice" else TILE_CLASSES
    for name in order:
        if name in worst:
            print(name, worst[name]["start"], worst[name]["end"])


def command_report(args):
    folder = Path(args.folder)
    order = SLICE_CLASSES if args.block == "slice" else TILE_CLASSES
    lines = []
    csv_rows = []
    for mode in args.modes.split(","):
        endpoints = folder / f"endpoints_{mode}.txt"
        if not endpoints.exists():
            fail(f"{endpoints}: missing")
        header = endpoints.read_text().splitlines()[0]
        rows = read_endpoints(endpoints)
        worst = worst_by_class(args.block, mode, rows)
        lines.append(f"{args.block} {mode}: {len(rows)} endpoints ({header.lstrip('# ')})")
        lines.append(f"  {'class':<36} {'failing':>7} {'TNS ps':>10} {'worst ps':>9}"
                     f" {'launch':>7} {'start':>7} {'logic':>7} {'wire':>7} {'capture':>8}")
        for name in order:
            members = [row for row in rows if classify(args.block, mode, row) == name]
            failing = [row for row in members if row["slack"] < 0]
            tns = sum(row["slack"] for row in failing)
            if not members:
                lines.append(f"  {TITLES[name]:<36} {'-':>7} {'-':>10} {'no path':>9}")
                csv_rows.append([args.block, mode, name, 0, 0, 0.0, "", "", "", "", "", "", "", ""])
                continue
            path = folder / f"path_{mode}_{name}.json"
            if not path.exists():
                fail(f"{path}: missing")
            # The timer's warnings may stand ahead of the report
            text = path.read_text()
            if "{" not in text:
                fail(f"{path}: no report")
            try:
                split = stage_split(json.loads(text[text.index("{"):]))
            except json.JSONDecodeError as error:
                fail(f"{path}: {error}")
            if abs(split["slack"] - worst[name]["slack"]) > 0.5:
                fail(f"{path}: slack {split['slack']:.1f} ps against {worst[name]['slack']:.1f} ps in the list")
            lines.append(f"  {TITLES[name]:<36} {len(failing):>7} {tns:>10.1f} {split['slack']:>+9.1f}"
                         f" {split['launch']:>7.1f} {split['start']:>7.1f} {split['logic']:>7.1f}"
                         f" {split['wire']:>7.1f} {split['capture']:>8.1f}")
            lines.append(f"  {'':<36} {split['startpoint']} -> {split['endpoint']}")
            csv_rows.append([args.block, mode, name, len(members), len(failing), round(tns, 1),
                             round(split["slack"], 1), round(split["launch"], 1), round(split["start"], 1),
                             round(split["logic"], 1), round(split["wire"], 1), round(split["capture"], 1),
                             split["startpoint"], split["endpoint"]])
        lines.append("")
    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("level,mode,class,endpoints,failing,tns_ps,worst_ps,launch_ps,start_ps,"
                         "logic_ps,wire_ps,capture_ps,startpoint,endpoint\n")
            for row in csv_rows:
                handle.write(",".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    worst = commands.add_parser("worst")
    worst.add_argument("--block", choices=["slice", "tile"], required=True)
    worst.add_argument("endpoints")
    report = commands.add_parser("report")
    report.add_argument("--block", choices=["slice", "tile"], required=True)
    report.add_argument("--modes", default="func,mbist")
    report.add_argument("--csv")
    report.add_argument("folder")
    args = parser.parse_args()
    if args.command == "worst":
        command_worst(args)
    else:
        command_report(args)


if __name__ == "__main__":
    main()

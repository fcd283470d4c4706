#!/usr/bin/env python3
# =====================================================================
# recovery_row.py     Clock, hold and power figures of one build
# =====================================================================
"""Usage: recovery_row.py BUILD

Prints the figures that the Release 1.2 record compares between builds,
from the build folder's sign-off reports, final DEFs and logs: clock
tree cells, the tile's leg pads, the mean arrival of each clock group,
setup and hold by mode and corner, and power by kind. The hold buffers
by class come from make hold-ports, which this script does not run.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import spare_parts  # noqa: E402

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")


class RowError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise RowError(f"{path}: {error.strerror}")


def figures(path):
    try:
        report = json.loads(read(path))
        return report["figures"]
    except (ValueError, KeyError):
        raise RowError(f"{path}: no figures")


def figure(values, name, path):
    if name not in values:
        raise RowError(f"{path}: no figure {name}")
    return values[name]


def components(path):
    text = read(path)
    found = re.findall(r"^\s+- (\S+) (\S+) ", text, re.M)
    if not found:
        raise RowError(f"{path}: no components")
    return found


def clock_cells(found):
    """Clock buffers of the tree: cells named by the tree builder, the
    macro clock buffers and the tile's trunk, legs and pads."""
    tree = [name for name, master in found if re.match(r"clkbuf_", name)]
    macro = [name for name, master in found if name.startswith("macro_clock_buffer")]
    trunk = [name for name, master in found if re.match(r"clock_(root|spine|leg_\d+)(_\d+)?$", name)]
    pads = [name for name, master in found if re.match(r"clock_(spine|leg_\d+)_pad", name)]
    return len(tree), len(macro), len(trunk), len(pads)


def spare_cells(found):
    """Spares and their ties, which no figure above counts. The ties'
    nets take names of the same form, and are told apart by the word
    after the name."""
    kinds = [spare_parts(name) for name, master in found if master not in ("(", "+")]
    ties = sum(1 for parts in kinds if parts and parts[1] == "tie")
    return sum(1 for parts in kinds if parts) - ties, ties


def group_arrivals(log_path):
    """Last arrival of each clock group that the tile's ECO stage prints."""
    text = read(log_path)
    groups = {}
    for name, late, early in re.findall(r"^clock: (clock_\S+)\s+(?:\d+ pads, )?SS\s+([-0-9.]+) ps, FF\s+([-0-9.]+) ps",
                                        text, re.M):
        groups[name] = (float(late), float(early))
    if not groups:
        raise RowError(f"{log_path}: no clock group arrivals")
    return groups


def main(arguments):
    if len(arguments) != 1:
        print(__doc__.strip())
        return 2
    build = arguments[0].rstrip("/")
    try:
        levels = {
            "slice": (f"{build}/slice/signoff/report.json", f"{build}/slice/6_final.def"),
            "tile": (f"{build}/signoff/tile/report.json", f"{build}/tile/6_final.def"),
        }
        for level, (report_path, def_path) in levels.items():
            values = figures(report_path)
            found = components(def_path)
            tree, macro, trunk, pads = clock_cells(found)
            print(f"row: {level} clock cells: tree {tree}, macro buffers {macro}, trunk {trunk}, pads {pads}")
            spares, ties = spare_cells(found)
            print(f"row: {level} spare cells {spares}, spare tie cells {ties}, counted apart")
            latency = figure(values, "clock_latency_ns", report_path) * 1000
            arrivals = [figure(values, f"clock_arrival_core_clk_func_{corner}_ns", report_path) * 1000
                        for corner in CORNERS]
            print(f"row: {level} mean register arrival SS {arrivals[0]:.1f} ps, TT {arrivals[1]:.1f} ps, "
                  f"FF {arrivals[2]:.1f} ps (latency {latency:.1f} ps)")
            for mode in MODES:
                line = []
                for corner in CORNERS:
                    setup = figure(values, f"setup_slack_{mode}_{corner}_ns", report_path) * 1000
                    hold = figure(values, f"hold_slack_{mode}_{corner}_ns", report_path) * 1000
                    line.append(f"{corner} {setup:+.1f}/{hold:+.1f}")
                print(f"row: {level} setup/hold {mode:5s} " + ", ".join(line) + " ps")
            power = {kind: figure(values, f"{kind}_power_mw", report_path)
                     for kind in ("clock", "sequential", "combinational", "macro")}
            total = figure(values, "power_mw", report_path)
            logic = power["clock"] + power["sequential"] + power["combinational"]
            print(f"row: {level} power {total:.3f} mW: clock {power['clock']:.3f}, registers {power['sequential']:.3f}, "
                  f"combinational {power['combinational']:.3f}, macros {power['macro']:.3f}, logic {logic:.3f}")
        for name, (late, early) in sorted(group_arrivals(f"{build}/tile/logs/eco.log").items()):
            print(f"row: tile group {name:14s} SS {late:.1f} ps, FF {early:.1f} ps")
    except RowError as error:
        print(f"recovery_row: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

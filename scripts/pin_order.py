#!/usr/bin/env python3
# =====================================================================
# pin_order.py        Signal pin order of a level from its DEF
# =====================================================================

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design  # noqa: E402

EDGE_TOLERANCE_UM = 0.5


def side_of(at, die):
    x, y = at
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]), "north": abs(y - die[3])}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def main():
    parser = argparse.ArgumentParser(description="Writes the signal pins of a DEF in order along each edge.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print("pin_order: %s is missing" % arguments.def_file)
        return 1

    design = Design(arguments.def_file, {}, set())
    sides = {"north": [], "east": [], "south": [], "west": []}
    for port, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            print("pin_order: %s is not placed" % port)
            return 1
        side = side_of(pin["at"], design.die)
        if side is None:
            print("pin_order: %s at (%.3f, %.3f) is on no edge" % ((port,) + pin["at"]))
            return 1
        sides[side].append((port, pin))

    # West and east run north to south, north and south run west to east
    rows = []
    for side, pins in sides.items():
        if side in ("west", "east"):
            pins.sort(key=lambda entry: -entry[1]["at"][1])
        else:
            pins.sort(key=lambda entry: entry[1]["at"][0])
        for order, (port, pin) in enumerate(pins):
            rows.append([port.replace("\\", ""), (pin["direction"] or "").lower(), side, pin["layer"], order,
                         "%.3f" % pin["at"][0], "%.3f" % pin["at"][1]])
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "side", "layer", "order", "x_um", "y_um"])
        writer.writerows(rows)
    print("pin_order: %d pins (%s) in %s" % (len(rows), ", ".join("%s %d" % (s, len(p)) for s, p in sides.items()),
                                             arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())

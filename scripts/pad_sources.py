# =====================================================================
# pad_sources.py      Tile supply feed points under the pad array
# =====================================================================

"""Print the [power] feed points of the tile's pad model as TOML.

The pads are 10 um squares, VDD and VSS alternating on a 40 um grid that
starts half a pitch inside the die. Each pad feeds every M9 strap of its
own net whose centre line runs under it, at points spaced along the
strap's length under the pad.
"""

import argparse
import re
import sys

PAD_PITCH = 40.0
PAD_SIZE = 10.0
FEED_SPACING = 2.0


def die_size(def_file):
    """Width and height of the die, in um."""
    units = 1000.0
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (float(value) / units for value in match.groups())
                return x2 - x1, y2 - y1
    sys.exit(f"pad_sources: no DIEAREA in {def_file}")


def straps(def_file, layer):
    """Centre lines of each supply net's straps on one layer, in um."""
    found = {}
    net = None
    units = 1000.0
    in_special = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(
                    rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    found.setdefault(net, []).append(
                        tuple(float(value) / units for value in (x1, y1, x2, y2)) + (float(width) / units,))
    return found


def pad_centres(length):
    """Pad centres along one side of the die, half a pitch in from its edge."""
    centres = []
    position = PAD_PITCH / 2
    while position + PAD_SIZE / 2 <= length:
        centres.append(position)
        position += PAD_PITCH
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF of the tile")
    arguments = parser.parse_args()
    width, height = die_size(arguments.def_file)

    vertical = straps(arguments.def_file, "M9")
    if sorted(vertical) != ["VDD", "VSS"]:
        sys.exit("pad_sources: the DEF has no M9 straps of VDD and VSS")

    columns = pad_centres(width)
    rows = pad_centres(height)
    half = PAD_SIZE / 2

    pads = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            feeds = []
            for line in vertical[net]:
                strap_x = line[0]
                if abs(strap_x - x) > half:
                    continue
                steps = int(PAD_SIZE // FEED_SPACING)
                for step in range(steps + 1):
                    feeds.append((strap_x, y - half + step * FEED_SPACING))
            if not feeds:
                sys.exit(f"pad_sources: no {net} strap on M9 runs under the pad at ({x:g}, {y:g})")
            pads[net].append(feeds)

    print(f"# written by scripts/pad_sources.py from {arguments.def_file}:")
    print(f"# {len(columns)} x {len(rows)} pads of {PAD_SIZE:g} um on a {PAD_PITCH:g} um grid, "
          f"{len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS, each fed along its net's M9 straps")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for feeds in pads[net]:
            print("    " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in feeds) + ",")
        print("]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =====================================================================
# drc_windows.py      Distinct DRC windows over several draws
# =====================================================================

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def windows_of(folder):
    """Grid index of every window that one draw's deck ran on."""
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit("drc_windows: no window layouts in %s" % folder)
    found = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("drc_windows: %s has %d top cells" % (path, len(tops)))
        # The window's file keeps the die's outline and the rows that
        # cross it. The layers of about window size lie over the window
        # and a margin round it, so their common box is centred on it.
        boxes = []
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if not box.empty() and box.width() <= 1.5 * WINDOW_UM and box.height() <= 1.5 * WINDOW_UM:
                boxes.append(box)
        if not boxes:
            sys.exit("drc_windows: %s has no layer of window size" % path)
        centre_x = (min(box.left for box in boxes) + max(box.right for box in boxes)) / 2
        centre_y = (min(box.bottom for box in boxes) + max(box.top for box in boxes)) / 2

        # The die is cut into equal windows of at most 10 um a side
        die = tops[0].dbbox()
        step_x = die.width() / math.ceil(die.width() / WINDOW_UM)
        step_y = die.height() / math.ceil(die.height() / WINDOW_UM)
        found.add((int((centre_x - die.left) // step_x), int((centre_y - die.bottom) // step_y)))
    if len(found) != len(files):
        sys.exit("drc_windows: %s has %d window layouts on %d places" % (folder, len(files), len(found)))
    return found


def markers_of(folder):
    """Judged violations and markers in the rules that stock blocks
    break, from the run's report."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit("drc_windows: no report in %s" % folder)
    with open(path) as handle:
        report = json.load(handle)
    try:
        check = report["checks"]["drc"]
        figures = check["figures"]
        return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]
    except (KeyError, TypeError):
        sys.exit("drc_windows: %s holds no drc figures" % path)


def main():
    parser = argparse.ArgumentParser(description="distinct DRC windows over several sign-off draws")
    parser.add_argument("folders", nargs="+", help="output folders of signoff runs with --only drc")
    args = parser.parse_args()
    union = set()
    for folder in args.folders:
        found = windows_of(folder)
        union |= found
        status, violations, stock = markers_of(folder)
        print("drc_windows: %-32s %-4s %4d windows, %d violations, %d markers in stock rules"
              % (folder, status, len(found), violations, stock))
    print("drc_windows: %d distinct windows in %d draws" % (len(union), len(args.folders)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =====================================================================
# drc_windows.py      Area covered by DRC windows over several draws
# =====================================================================

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as kdb

# ASAP7 stream numbers of M2 to M9 and V1 to V8
ROUTING_LAYERS = (20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)

# Fill and decap cells are CORE SPACER in the ASAP7 LEF, taps CORE WELLTAP
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP")

SWAPPED_ORIENTS = ("E", "W", "FE", "FW")

# Areas are summed on a 0.01 nm grid, fine enough for GDS and DEF alike
SCALE = 100000

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    sys.exit("drc_windows: " + message)


def to_grid(value):
    return int(round(value * SCALE))


def grid_box(box):
    return kdb.Box(to_grid(box.left), to_grid(box.bottom), to_grid(box.right), to_grid(box.top))


# ---------------------------------------------------------------------
# Library and layout
# ---------------------------------------------------------------------

def read_lef(paths):
    """Class and size of every macro of the LEF files."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail("cannot read LEF %s (%s)" % (path, error.strerror))
        name = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": None, "size": None, "place": "%s:%d" % (path, number)}
                elif name is None:
                    continue
                elif words == ["END", name]:
                    if macros[name]["class"] is None or macros[name]["size"] is None:
                        fail("%s has no class or no size" % macros[name]["place"])
                    name = None
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and macros[name]["size"] is None:
                    try:
                        if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                            raise ValueError
                        macros[name]["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        fail("%s:%d: unparsed SIZE: %s" % (path, number, line.strip()))
        if name is not None:
            fail("%s ends inside macro %s" % (path, name))
    return macros


def read_def(path, macros):
    """Die box and the boxes of the standard cells, on the area grid."""
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read DEF %s (%s)" % (path, error.strerror))
    units = None
    die = None
    declared = None
    statements = []
    pending = ""
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                try:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        die = [int(value) for value in re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) "
                                                                    r"\( (-?\d+) (-?\d+) \) ;",
                                                                    " ".join(words)).groups()]
                    elif words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                except (ValueError, IndexError, AttributeError):
                    fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            pending += " " + line
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statements.append((number, statement.split()))
        else:
            fail("%s holds no complete COMPONENTS section" % path)
    if units is None or die is None:
        fail("%s has no UNITS or no DIEAREA ahead of its components" % path)
    if len(statements) != declared:
        fail("%s declares %d components and lists %d" % (path, declared, len(statements)))
    if SCALE % units:
        fail("%s has %d units a micron, which the area grid does not hold" % (path, units))

    scale = SCALE // units
    die_box = kdb.Box(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    cells = []
    for number, words in statements:
        if len(words) < 3 or words[0] != "-":
            fail("%s:%d: unparsed component: %s" % (path, number, " ".join(words)))
        master = words[2]
        if master not in macros:
            fail("%s:%d: master %s is in no LEF given" % (path, number, master))
        cell_class = macros[master]["class"]
        if not cell_class.startswith("CORE") or cell_class in LEFT_OUT_CLASSES:
            continue
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        try:
            place = words[placed[0]:placed[0] + 6]
            if len(placed) != 1 or place[1] != "(" or place[4] != ")":
                raise ValueError
            x = int(place[2])
            y = int(place[3])
            orient = place[5]
        except (ValueError, IndexError):
            fail("%s:%d: component %s has no placement" % (path, number, words[1]))
        width, height = macros[master]["size"]
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        cells.append(kdb.Box(x * scale, y * scale, x * scale + to_grid(width), y * scale + to_grid(height)))
    if not cells:
        fail("%s holds no standard cells" % path)
    return die_box, cells


# ---------------------------------------------------------------------
# Draws
# ---------------------------------------------------------------------

def window_box(path, die):
    """The box from the nearest right edge to the furthest left edge,
    and likewise in y, of the routing shapes of one window layout. The
    window's file keeps each shape that touches the window whole, so
    this box lies inside the window and is short of it only where no
    routing runs near its edge."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s (%s)" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    extent = tops[0].dbbox()
    if not grid_box(extent).inside(die):
        fail("%s spans %s um, outside the die %s um" % (path, extent, die.to_dtype(1.0 / SCALE)))

    left = bottom = float("inf")
    right = top = -float("inf")
    shapes = 0
    for number in ROUTING_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in tops[0].shapes(index).each():
            box = shape.dbbox()
            left = min(left, box.right)
            bottom = min(bottom, box.top)
            right = max(right, box.left)
            top = max(top, box.bottom)
            shapes += 1
    if shapes == 0:
        fail("%s has no routing shapes" % path)
    if left >= right or bottom >= top:
        fail("%s: its routing shapes give no window box (%.3f to %.3f um in x, %.3f to %.3f um in y)"
             % (path, left, right, bottom, top))
    return grid_box(kdb.DBox(left, bottom, right, top))


def read_draw(folder, die):
    """Window boxes and the deck's figures of one sign-off run."""
    if not os.path.isdir(folder):
        fail("no folder %s" % folder)
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    try:
        check = report["checks"]["drc"]
        figures = check["figures"]
        status = check["status"]
        violations = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
        notes = [WINDOW_NOTE.search(note) for note in check["notes"]]
    except (KeyError, TypeError):
        fail("%s holds no drc figures" % path)
    notes = [note for note in notes if note]
    if len(notes) != 1:
        fail("%s does not say on how many windows the deck ran" % path)
    checked, on_die = int(notes[0].group(1)), int(notes[0].group(2))

    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        fail("no window layouts in %s" % os.path.join(folder, "drc"))
    if len(files) != checked:
        fail("%s holds %d window layouts, and its report says %d" % (folder, len(files), checked))
    boxes = [window_box(file, die) for file in files]
    return {"status": status, "violations": violations, "stock": stock, "on_die": on_die, "boxes": boxes}


# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

def um2(area):
    return area / SCALE / SCALE


def main():
    parser = argparse.ArgumentParser(description="area covered by the DRC windows of several sign-off draws")
    parser.add_argument("folders", nargs="+",
                        help="output folder of the sign-off run, then those of runs with --only drc")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the sizes and classes of the layout's masters (repeatable)")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    die, cells = read_def(os.path.join(args.folders[0], "layout", "final.def"), macros)
    die_region = kdb.Region(die)
    cell_region = kdb.Region()
    for cell in cells:
        cell_region.insert(cell)
    cell_region.merge()

    covered = kdb.Region()
    for folder in args.folders:
        draw = read_draw(folder, die)
        own = kdb.Region()
        for box in draw["boxes"]:
            own.insert(box)
        covered += own
        print("drc_windows: %-32s %-4s %4d of %4d windows, %6.1f um2, %d violations, %d markers in stock rules"
              % (folder, draw["status"], len(draw["boxes"]), draw["on_die"], um2(own.merged().area()),
                 draw["violations"], draw["stock"]))
    covered = covered.merged() & die_region

    die_area = um2(die_region.area())
    covered_area = um2(covered.area())
    cell_area = um2(cell_region.area())
    inside_area = um2((cell_region & covered).area())
    print("drc_windows: %d draws" % len(args.folders))
    figures = [
        ("die area", die_area, "um2", ""),
        ("covered area, union of the windows", covered_area, "um2",
         "%.1f%% of the die area" % (100 * covered_area / die_area)),
        ("standard-cell area, %d cells" % len(cells), cell_area, "um2", "fill, tap and decap left out"),
        ("covered area over standard-cell area", 100 * covered_area / cell_area, "%", ""),
        ("standard-cell area inside the covered area", inside_area, "um2",
         "%.1f%% of the standard-cell area" % (100 * inside_area / cell_area)),
    ]
    for label, value, unit, remark in figures:
        print(("drc_windows: %-44s %10.1f %-4s %s" % (label, value, unit, remark)).rstrip())

if __name__ == "__main__":
    main()

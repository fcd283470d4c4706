#!/usr/bin/env python3
# =====================================================================
# band_density.py     Placed slice cell area by floorplan band
# =====================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MACRO_HALO_UM, STAGING_MACRO, Design, read_lef_sizes  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Cell area of a placed slice west of, within and east of "
                                                 "the macro row, counted by cell centre.")
    parser.add_argument("def_file", help="placed or final slice DEF")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", STAGING_MACRO + ".lef")]
    sizes, blocks = read_lef_sizes(lefs)
    design = Design(arguments.def_file, sizes, blocks)
    x0, y0, x1, y1 = design.core()
    height = y1 - y0

    macros = [design.box(name) for name in design.of_master(STAGING_MACRO)]
    if len(macros) != 5:
        sys.exit("band_density: %d staging macros in %s, expected 5" % (len(macros), arguments.def_file))
    row_west = min(box[0] for box in macros) - MACRO_HALO_UM
    row_east = max(box[2] for box in macros) + MACRO_HALO_UM
    blocked = sum((box[2] - box[0] + 2 * MACRO_HALO_UM) * (box[3] - box[1] + MACRO_HALO_UM) for box in macros)

    bands = [("west", x0, row_west), ("macro row", row_west, row_east), ("east", row_east, x1)]
    areas = [0.0, 0.0, 0.0]
    for component in design.components.values():
        master = component["master"]
        if master in design.blocks or master.startswith(PHYSICAL) or component["at"] is None:
            continue
        width, cell_height = design.sizes[master]
        centre = component["at"][0] + width / 2
        index = 0 if centre < row_west else (1 if centre < row_east else 2)
        areas[index] += width * cell_height

    print("band_density: %s, core %.3f x %.3f um" % (arguments.def_file, x1 - x0, height))
    print("%-10s %18s %10s %12s %12s" % ("band", "x (um)", "width", "cells (um2)", "density"))
    for (name, west, east), area in zip(bands, areas):
        room = (east - west) * height - (blocked if name == "macro row" else 0.0)
        print("%-10s %8.2f to %6.2f %10.2f %12.1f %11.1f%%" % (name, west, east, east - west, area, 100.0 * area / room))
    print("%-10s %18s %10.2f %12.1f" % ("total", "", x1 - x0, sum(areas)))
    print("The macro row's density is over its rows outside the macros and their keep-outs.")
    return 0


if __name__ == "__main__":
    sys.exit(main())

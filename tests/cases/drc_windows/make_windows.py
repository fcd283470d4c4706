#!/usr/bin/env python3
# =====================================================================
# make_windows.py     Window layouts of the outside-die case
# =====================================================================

import sys

import klayout.db as kdb


def window(path, left, right):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")

    def put(layer, box):
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(*box))

    # Die outline, M2 rails, then M3 wires and V1 cuts across the window
    put(235, (0, 0, 20, 10))
    for row in range(4):
        y = 1.071 + 2.16 * row
        put(20, (0.864, y, right - 0.864, y + 0.018))
    x = left + 0.2
    while x < right - 0.2:
        put(30, (x, 0.5, x + 0.018, 9.5))
        put(21, (x, 0.2 + (x * 7) % 9.4, x + 0.018, 0.218 + (x * 7) % 9.4))
        x += 0.9

    # Cuts on each edge of the window
    put(21, (left, 5.0, left + 0.018, 5.018))
    put(21, (right - 0.018, 5.0, right, 5.018))
    put(21, (left + 3, 0.0, left + 3.018, 0.018))
    put(21, (left + 3, 9.982, left + 3.018, 10.0))
    layout.write(path)


folder = sys.argv[1]
window(folder + "/drc/window0.gds", 0.0, 10.6)
window(folder + "/drc/window1.gds", 19.4, 30.6)

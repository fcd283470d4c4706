# =====================================================================
# eco_picture.py      PNG of the region of a layout change
# =====================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Words: GDS, DEF, cell name patterns, window x0 y0 x1 y1 in um, PNG, width
gds, def_file, patterns, window, png, width = sys.argv[1:7]
patterns = [re.compile(pattern) for pattern in patterns.split(",")]
x0, y0, x1, y1 = (float(value) for value in window.split(","))
width = int(width)

# New cells from the DEF's components, sized by their GDS cells
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
units = None
marks = []
with open(def_file) as text:
    in_components = False
    for line in text:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            if not any(pattern.fullmatch(name) for pattern in patterns):
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not placed:
                sys.exit(f"eco_picture: {name} has no place on its line")
            marks.append((name, words[2], int(placed.group(1)) / units, int(placed.group(2)) / units))
if not marks:
    sys.exit("eco_picture: no cell matches")

mark_layer = layout.layer(255, 0)
for name, master, x, y in marks:
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"eco_picture: no layout of {master}")
    box = cell.dbbox()
    top.shapes(mark_layer).insert(db.DBox(x, y, x + box.width(), y + box.height()))

# Cell outlines, M1 to M4 and the new cells on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
shown = {10: "#9a9a9a", 11: "#c8c8c8", 20: "#4f81bd", 30: "#9bbb59", 40: "#f79646"}
for (number, colour) in shown.items():
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer == number and info.datatype == 0:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@{index + 1}"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(colour[1:], 16)
            node.dither_pattern = 5
            view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"255/0@{index + 1}"
node.fill_color = 0xd00000
node.frame_color = 0xd00000
node.dither_pattern = 0
node.width = 2
view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"eco_picture: {len(marks)} cells marked in {png}")

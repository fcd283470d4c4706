# =====================================================================
# gds_picture.py      PNG of a level's GDS, routing layers only
# =====================================================================

import sys

import klayout.lay as lay

gds, layer_properties, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, layer_properties, True)
view.max_hier()

# M2 to M7: cells, fill and the M8 and M9 straps would hide the wiring
routing_layers = (20, 30, 40, 50, 60, 70)
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in routing_layers
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
box = view.cellview(0).cell.dbbox()
view.save_image(png, width, int(width * box.height() / box.width()))

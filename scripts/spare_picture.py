# =====================================================================
# spare_picture.py    PNG of a level's spare cells over its cells
# =====================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PHYSICAL, STAGING_MACRO, Design, Spares, read_lef_sizes  # noqa: E402

# Layer, fill, frame, dither pattern (0 solid, 1 hollow), frame width
# The view draws the last layer of its list on top.
STYLE = (
    ("die",      (6, 0), 0x000000, 0x000000, 1, 1),
    ("cells",    (1, 0), 0xd0d0d0, 0xd0d0d0, 0, 0),
    ("blocks",   (2, 0), 0xdde3ee, 0x5a6a8a, 0, 2),
    ("frames",   (3, 0), 0xd00000, 0xd00000, 1, 2),
    ("ties",     (4, 0), 0xff9900, 0xff9900, 0, 1),
    ("spares",   (5, 0), 0xd00000, 0xd00000, 0, 1),
    ("labels",   (7, 0), 0x800000, 0x800000, 0, 1),
)
FRAME_MARGIN_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description="Draws the spare cells of a level over its placed cells.")
    parser.add_argument("--level", required=True, choices=("slice", "tile"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--lef", action="append", default=[], help="views of blocks, such as the slice's LEF")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", STAGING_MACRO + ".lef")] + arguments.lef
    for path in lefs + [arguments.def_file]:
        if not os.path.isfile(path):
            sys.exit("spare_picture: %s is missing" % path)
    sizes, blocks = read_lef_sizes(lefs)
    design = Design(arguments.def_file, sizes, blocks)
    spares = Spares(design, arguments.level)
    if not spares.cells:
        sys.exit("spare_picture: no spare cells in %s" % arguments.def_file)
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in sizes})
    if missing:
        sys.exit("spare_picture: no size for %s, give its view with --lef" % missing[0])

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(*number) for name, number, _, _, _, _ in STYLE}
    for name, component in design.components.items():
        if component["at"] is None or component["master"].startswith(PHYSICAL) or name.replace("\\", "") in spares.cells:
            continue
        layer = layers["blocks"] if component["master"] in design.blocks else layers["cells"]
        top.shapes(layer).insert(db.DBox(*design.box(name)))
    for cell in spares.cells.values():
        layer = layers["ties"] if cell["kind"] == "tie" else layers["spares"]
        top.shapes(layer).insert(db.DBox(*design.box(cell["name"])))

    # Cluster frames and names
    members = {}
    for cell in spares.cells.values():
        members.setdefault(cell["cluster"], []).append(design.box(cell["name"]))
    for cluster, boxes in members.items():
        frame = db.DBox(min(b[0] for b in boxes) - FRAME_MARGIN_UM, min(b[1] for b in boxes) - FRAME_MARGIN_UM,
                        max(b[2] for b in boxes) + FRAME_MARGIN_UM, max(b[3] for b in boxes) + FRAME_MARGIN_UM)
        top.shapes(layers["frames"]).insert(frame)
        top.shapes(layers["labels"]).insert(db.DText(cluster, frame.left, frame.top + 0.3))
    x0, y0, x1, y1 = design.die
    top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2")
    view.set_config("text-color", "#800000")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, datatype), fill, frame, dither, width in STYLE:
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (number, datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 1, y0 - 1, x1 + 1, y1 + 1))
    height = int(round(arguments.width * (y1 - y0 + 2) / (x1 - x0 + 2)))
    os.makedirs(os.path.dirname(arguments.png) or ".", exist_ok=True)
    view.save_image(arguments.png, arguments.width, height)
    print("spare_picture: %d spares and ties in %d clusters drawn in %s, %d x %d px"
          % (len(spares.cells), len(members), arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =====================================================================
# metal_eco_picture.py  PNG of the changed nets of a metal-only ECO
# =====================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PHYSICAL, read_lef_sizes, spare_parts  # noqa: E402

# Routing layer, colour
WIRE_COLOURS = (
    ("M1", 0x8c564b),
    ("M2", 0x1f77b4),
    ("M3", 0x2ca02c),
    ("M4", 0xff7f0e),
    ("M5", 0x9467bd),
    ("M6", 0x17becf),
    ("M7", 0xe377c2),
)
CELL_COLOUR      = 0xececec
CELL_FRAME       = 0xd0d0d0
BLOCK_COLOUR     = 0xdde3ee
SPARE_COLOUR     = 0xd00000
LABEL_COLOUR     = 0x800000
LEADER_COLOUR    = 0xe07070
TEXT_COLOUR      = 0x000000

MARGIN_SHARE     = 0.08
MARGIN_MIN_UM    = 1.0
ASPECT_MIN       = 0.45
ASPECT_MAX       = 1.2
LEGEND_PIXELS    = 120
LEGEND_ROW_PX    = 22
VIA_PIXELS       = 4
CHAR_PX          = 8
LABEL_PX         = 14
LABEL_GAP_PX     = 6
LABEL_OFFSET_PX  = 40
ROUTING_STATES   = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS          = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    sys.exit("metal_eco_picture: " + message)


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

def read_lef_routing(paths):
    """Default wire width of each routing layer and the routing layers
    of each via."""
    widths = {}
    vias = {}
    for path in paths:
        layer, routing, via = None, False, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer, routing = words[1], False
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                    layer, via = None, None
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and words[0] == "WIDTH" and words[2:3] == [";"] and layer not in widths:
                    widths[layer] = float(words[1])
                elif via and words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
    return widths, vias


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------

def def_statements(path):
    """Section name and words of every statement in COMPONENTS, VIAS and
    NETS, and the DEF's units and die."""
    section = None
    words = []
    with open(path) as text:
        for line in text:
            head = line.split(None, 2)
            if not head:
                continue
            if head[0] == "UNITS":
                yield "UNITS", line.split()
            elif head[0] == "DIEAREA":
                yield "DIEAREA", line.split()
            elif head[0] in ("COMPONENTS", "VIAS", "NETS") and section is None:
                section = head[0]
            elif head[0] == "END" and head[1:2] == [section]:
                section = None
            elif section:
                words.extend(line.split())
                if words[-1] == ";":
                    yield section, words
                    words = []


def read_def(path, changed):
    units, die = None, None
    components = {}
    vias = {}
    nets = {}
    for section, words in def_statements(path):
        if section == "UNITS":
            units = float(words[3])
        elif section == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif section == "COMPONENTS":
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    components[words[1].replace("\\", "")] = (words[2], int(words[i + 2]), int(words[i + 3]),
                                                               words[i + 5])
                    break
        elif section == "VIAS":
            vias[words[1]] = [word for word in words if word.startswith("M")]
        elif section == "NETS" and words[1].replace("\\", "") in changed:
            nets[words[1].replace("\\", "")] = words
    if units is None or die is None:
        fail("%s has no UNITS or DIEAREA" % path)
    return units, [value / units for value in die], components, vias, nets


def net_wiring(name, words, units, widths, vias):
    """Wire boxes by layer and via places of one net, in um."""
    wires = []
    places = []
    index = 0
    in_routing = False
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ROUTING_STATES:
            in_routing = True
            index += 2
        elif word == "+":
            in_routing = False
            index += 1
        elif word == "NEW" and in_routing:
            index += 1
        elif in_routing and word != ";":
            index = route(name, words, index, units, widths, vias, wires, places)
        else:
            index += 1
    return wires, places


def route(name, words, index, units, widths, vias, wires, places):
    layer = words[index]
    if layer not in widths:
        fail("net %s: no width for layer %s, give the technology LEF" % (name, layer))
    index += 1
    last = None
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            end = words.index(")", index)
            coordinates = words[index + 1:end]
            x = last[0] if coordinates[0] == "*" else int(coordinates[0]) / units
            y = last[1] if coordinates[1] == "*" else int(coordinates[1]) / units
            if last is not None and words[index - 1] != "VIRTUAL":
                if x != last[0] and y != last[1]:
                    fail("net %s: wire on %s is not horizontal or vertical" % (name, layer))
                half = widths[layer] / 2
                wires.append((layer, db.DBox(min(x, last[0]) - half, min(y, last[1]) - half,
                                             max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            if last is None or words[index + 1] != "(":
                fail("net %s: patch without a point on %s" % (name, layer))
            dx1, dy1, dx2, dy2 = (int(value) / units for value in words[index + 2:index + 6])
            wires.append((layer, db.DBox(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word in vias:
            if last is None:
                fail("net %s: via %s without a point" % (name, word))
            places.append(last)
            others = [via_layer for via_layer in vias[word] if via_layer in widths and via_layer != layer]
            layer = others[0] if others else layer
            index += 2 if words[index + 1:index + 2] and words[index + 1] in ORIENTS else 1
        else:
            fail("net %s: cannot read '%s' in its routing" % (name, word))
    return index


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

def read_lines(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as text:
        return [line.split() for line in text if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Draws the changed nets and the spares of a metal-only ECO.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the change")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="spares used: instance master x y")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    for path in arguments.lef + [arguments.def_file]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    changed = [words[0] for words in read_lines(arguments.changed)]
    spares = read_lines(arguments.spares)
    if not changed:
        fail("no changed net in %s" % arguments.changed)
    if any(len(words) != 4 for words in spares):
        fail("%s: lines must read 'instance master x y'" % arguments.spares)

    sizes, blocks = read_lef_sizes(arguments.lef)
    widths, vias = read_lef_routing(arguments.lef)
    if not widths:
        fail("no routing layer in the LEFs, give the technology LEF")
    units, die, components, def_vias, nets = read_def(arguments.def_file, set(changed))
    vias.update(def_vias)

    # Changed nets and spares
    wires, places = [], []
    for name in changed:
        if name not in nets:
            fail("changed net %s is not in %s" % (name, arguments.def_file))
        net_wires, net_places = net_wiring(name, nets[name], units, widths, vias)
        if not net_wires and not net_places:
            fail("changed net %s has no routing in %s" % (name, arguments.def_file))
        wires += net_wires
        places += net_places

    def box_of(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            fail("no size for %s, give its LEF" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x / units, y / units, x / units + width, y / units + height)

    used = []
    for name, master, x, y in spares:
        if name not in components:
            fail("spare %s is not in %s" % (name, arguments.def_file))
        if components[name][0] != master:
            fail("spare %s is a %s in the DEF, not a %s" % (name, components[name][0], master))
        place = (components[name][1] / units, components[name][2] / units)
        if abs(place[0] - float(x)) > 0.001 or abs(place[1] - float(y)) > 0.001:
            fail("spare %s is at %.3f %.3f in the DEF, not %s %s" % (name, place[0], place[1], x, y))
        parts = spare_parts(name)
        used.append((name, parts[1] if parts else master, box_of(name)))

    # Window
    if arguments.window:
        try:
            x0, y0, x1, y1 = (float(value) for value in arguments.window.split(","))
        except ValueError:
            fail("window must read x0,y0,x1,y1")
        if x1 <= x0 or y1 <= y0:
            fail("window %s is empty" % arguments.window)
        window = db.DBox(x0, y0, x1, y1)
    else:
        window = db.DBox()
        for _, box in wires:
            window += box
        for _, _, box in used:
            window += box
        for x, y in places:
            window += db.DPoint(x, y)
        margin = max(MARGIN_MIN_UM, MARGIN_SHARE * max(window.width(), window.height()))
        window = window.enlarged(margin, margin) & db.DBox(*die)
        if window.height() < ASPECT_MIN * window.width():
            window = window.enlarged(0, (ASPECT_MIN * window.width() - window.height()) / 2)
        if window.height() > ASPECT_MAX * window.width():
            window = window.enlarged((window.height() / ASPECT_MAX - window.width()) / 2, 0)
        window = window.moved(max(0, die[0] - window.left) - max(0, window.right - die[2]),
                              max(0, die[1] - window.bottom) - max(0, window.top - die[3]))

    # Picture frame with the legend to the right of the window
    scale = window.width() / (arguments.width - LEGEND_PIXELS)
    shown_layers = [(layer, colour) for layer, colour in WIRE_COLOURS if any(w[0] == layer for w in wires)]
    unknown = sorted({w[0] for w in wires} - {layer for layer, _ in WIRE_COLOURS})
    if unknown:
        fail("no colour for layer %s" % unknown[0])
    legend_rows = len(shown_layers) + 7
    height = max(int(round(window.height() / scale)), (legend_rows + 1) * LEGEND_ROW_PX)
    frame = db.DBox(window.left, window.top - height * scale, window.right + LEGEND_PIXELS * scale, window.top)

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("changed_nets")
    styles = []

    def new_layer(name, fill, frame_colour, dither, line_width):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((name, len(styles) + 1, fill, frame_colour, dither, line_width))
        return top.shapes(index)

    cells = new_layer("cells", CELL_COLOUR, CELL_FRAME, 0, 1)
    block_shapes = new_layer("blocks", BLOCK_COLOUR, 0x5a6a8a, 1, 1)
    used_names = {name for name, _, _ in used}
    in_window = 0
    for name, (master, x, y, orient) in components.items():
        if master.startswith(PHYSICAL) or name in used_names:
            continue
        if master not in sizes:
            fail("no size for %s, give its LEF" % master)
        width, height_um = sizes[master]
        if not (x / units < window.right and y / units < window.top
                and x / units + max(width, height_um) > window.left and y / units + max(width, height_um) > window.bottom):
            continue
        box = box_of(name) & window
        if not box.empty():
            (block_shapes if master in blocks else cells).insert(box)
            in_window += 1

    leaders = new_layer("leaders", LEADER_COLOUR, LEADER_COLOUR, 0, 1)
    wire_shapes = {}
    for name, colour in shown_layers:
        wire_shapes[name] = new_layer(name, colour, colour, 0, 2)
    for name, box in wires:
        clipped = box & window
        if not clipped.empty():
            wire_shapes[name].insert(clipped)
    via_half = VIA_PIXELS * scale / 2
    via_shapes = new_layer("vias", 0x000000, 0x000000, 0, 1)
    for x, y in places:
        clipped = db.DBox(x - via_half, y - via_half, x + via_half, y + via_half) & window
        if not clipped.empty():
            via_shapes.insert(clipped)

    spare_shapes = new_layer("spares", SPARE_COLOUR, SPARE_COLOUR, 1, 2)
    for _, _, box in used:
        spare_shapes.insert(box)

    # Kind labels in a row above and a row below the spares, with
    # leaders, since the cells of one cluster are too small to hold them
    backing = new_layer("label backing", 0xffffff, LABEL_COLOUR, 0, 1)
    labels = new_layer("labels", LABEL_COLOUR, LABEL_COLOUR, 0, 0)
    ranked = sorted(used, key=lambda spare: -spare[2].center().y)
    upper = (len(ranked) + 1) // 2
    spare_top = max(box.top for _, _, box in used)
    spare_bottom = min(box.bottom for _, _, box in used)
    for side in (0, 1):
        group = sorted(ranked[:upper] if side == 0 else ranked[upper:], key=lambda spare: spare[2].center().x)
        row_y = spare_top + LABEL_OFFSET_PX * scale if side == 0 else spare_bottom - LABEL_OFFSET_PX * scale
        places_x = []
        right = None
        for _, kind, box in group:
            half = (len(kind) * CHAR_PX + 6) * scale / 2
            centre = box.center().x if right is None else max(box.center().x, right + LABEL_GAP_PX * scale + half)
            places_x.append(centre)
            right = centre + half
        if not group:
            continue
        shift = sum(box.center().x for _, _, box in group) / len(group) - sum(places_x) / len(places_x)
        first_left = places_x[0] + shift - (len(group[0][1]) * CHAR_PX + 6) * scale / 2
        last_right = places_x[-1] + shift + (len(group[-1][1]) * CHAR_PX + 6) * scale / 2
        shift += max(0, window.left + LABEL_GAP_PX * scale - first_left)
        shift -= max(0, last_right - window.right + LABEL_GAP_PX * scale)
        for (_, kind, box), centre in zip(group, places_x):
            centre += shift
            half = (len(kind) * CHAR_PX + 6) * scale / 2
            label_box = db.DBox(centre - half, row_y - LABEL_PX * scale / 2, centre + half, row_y + LABEL_PX * scale / 2)
            end = label_box.bottom if side == 0 else label_box.top
            leaders.insert(db.DPath([db.DPoint(centre, end), box.center()], scale))
            backing.insert(label_box)
            text = db.DText(kind, centre, row_y)
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            labels.insert(text)
    new_layer("window", 0x000000, 0x000000, 1, 1).insert(window)

    # Legend
    legend_text = new_layer("legend", TEXT_COLOUR, TEXT_COLOUR, 0, 0)
    swatch = 10 * scale
    left = window.right + 14 * scale
    rows = [(name, colour, 0) for name, colour in shown_layers]
    rows += [("via", 0x000000, 0), ("spare used", SPARE_COLOUR, 1), ("cell", CELL_COLOUR, 0)]
    for row, (name, colour, dither) in enumerate(rows):
        y = window.top - (row + 1) * LEGEND_ROW_PX * scale
        new_layer("legend " + name, colour, CELL_FRAME if name == "cell" else colour, dither, 2 if name == "spare used" else 1) \
            .insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
        text = db.DText(name, left + swatch + 8 * scale, y)
        text.valign = db.VAlign.VAlignCenter
        legend_text.insert(text)
    for row, line in enumerate(("%d nets" % len(changed), "%d spares" % len(used)), len(rows) + 1):
        text = db.DText(line, left, window.top - (row + 1) * LEGEND_ROW_PX * scale)
        text.valign = db.VAlign.VAlignCenter
        legend_text.insert(text)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, number, fill, frame_colour, dither, line_width in styles:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = dither
        node.width = line_width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(frame)
    os.makedirs(os.path.dirname(arguments.png) or ".", exist_ok=True)
    view.save_image(arguments.png, arguments.width, height)
    print("metal_eco_picture: %d nets, %d wires, %d vias, %d spares, %d cells in %.2f,%.2f,%.2f,%.2f um drawn in %s, "
          "%d x %d px" % (len(changed), len(wires), len(places), len(used), in_window, window.left, window.bottom,
                          window.right, window.top, arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()

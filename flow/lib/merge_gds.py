# =====================================================================
# merge_gds.py        Block GDS from its DEF and the kit's cell layouts
# =====================================================================

# Run by KLayout with -rd for: top, def_file, gds_file, lef_files and
# cell_gds (both lists space-separated), black_boxes (space-separated
# cell names that stay empty) and tech_file (the platform's .lyt).

import sys

import pya


def words(text):
    return [word for word in text.split() if word]


def main():
    technology = pya.Technology()
    technology.load(tech_file)  # noqa: F821
    options = technology.load_layout_options
    options.lefdef_config.lef_files = words(lef_files)  # noqa: F821

    # DEF with the technology's layer map, wires, vias and pins
    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821
    design = layout.cell(top)  # noqa: F821
    if design is None:
        print(f"gds: no cell {top} in {def_file}")  # noqa: F821
        return 1

    # Cell views from LEF give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in words(cell_gds):  # noqa: F821
        layout.read(path)

    # Only what the design instantiates is kept
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(design)  # noqa: F821

    errors = 0
    allowed = set(words(black_boxes))  # noqa: F821
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name not in allowed:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
            print(f"gds: cell {cell.name} is not instantiated")
            errors += 1
    for name in sorted(allowed):
        if merged.cell(name) is not None:
            print(f"gds: {name} stays a black box")

    # Without timestamps the same layout streams to the same bytes, and a
    # block's sign-off run keeps judging the GDS that its top merges
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(gds_file, options)  # noqa: F821
    print(f"gds: wrote {gds_file} with {merged.cells()} cells")  # noqa: F821
    return 1 if errors else 0


sys.exit(main())

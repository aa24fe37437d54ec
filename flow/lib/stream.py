# ----------------------------------------------------------------------------
# stream.py
# GDS of a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

"""Streams a routed DEF to GDS with KLayout.

The technology file gives the layer map of the LEF/DEF reader. Standard
cells are placed as instances of their layouts from the kit's GDS files, and
DEF pins keep their shapes and labels for the layout-versus-database check.
"""

import argparse
import sys

import klayout.db as db


def reader_options(tech_file, lefs, cell_gds):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config

    # Absolute paths: the technology file counts its own from the DEF's folder
    config.lef_files = list(lefs)
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False

    # Cells come from their layouts alone, never from LEF geometry
    config.macro_layout_files = list(cell_gds)
    config.macro_resolution_mode = 2

    config.produce_pins = True
    config.produce_labels = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    options.lefdef_config = config
    return options, tech.dbu


def missing_layouts(layout, top):
    """Cells placed in the top that have neither shapes nor children."""
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    return sorted(empty)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    options, dbu = reader_options(args.tech, args.lef, args.cells)
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    empty = missing_layouts(layout, top)
    if args.allow_empty:
        import re
        empty = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)

    instances = sum(1 for _ in top.each_inst())
    print(f"stream: {args.output}: {len(list(top.called_cells()))} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()

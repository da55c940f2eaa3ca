# GDS of a routed design: its DEF with the kit's cell layouts, in KLayout
#
# Run as: klayout -b -r flow/gds.py, with DEF_FILE, LEF_FILES, CELL_GDS,
# LAYOUT_TECH, LAYER_MAP and GDS_FILE in the environment.

import os
import sys

import pya


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def main():
    settings = {name: os.environ.get(name, "") for name in
                ("DEF_FILE", "LEF_FILES", "CELL_GDS", "LAYOUT_TECH", "LAYER_MAP", "GDS_FILE")}
    missing = [name for name, value in settings.items() if not value]
    if missing:
        fail(f"not set: {' '.join(missing)}")

    # The technology's reader options, with every path made absolute: the
    # .lyt names its LEF and map files relative to the DEF's folder, and a
    # missing LEF only drops the vias with a warning.
    technology = pya.Technology()
    technology.load(settings["LAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in settings["LEF_FILES"].split()]
    config.map_file = os.path.abspath(settings["LAYER_MAP"])
    config.read_lef_with_def = False

    # Cells come from the kit's GDS wherever the DEF names a FOREIGN cell.
    cells = pya.Layout()
    cells.read(settings["CELL_GDS"])
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(settings["DEF_FILE"], options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in the layout")
    top = tops[0]

    # Every placed cell must have its drawn layout: an empty one is a cell
    # that the kit's GDS lacks.
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        fail(f"cells without layout: {' '.join(empty[:10])}")
    if top.bbox().empty():
        fail("the top cell is empty")

    layout.write(settings["GDS_FILE"])
    print(f"wrote {settings['GDS_FILE']}: top cell {top.name}, {top.child_instances()} instances, "
          f"{len(list(layout.each_cell()))} cells")


main()

# GDS of the routed top: its DEF with the layouts of the kit's cells, the SRAMs and the tile
#
# klayout -b -r flow/top/stream.py -rd def_file=DEF -rd gds_file=GDS -rd lef_files='LEF ...'
#   -rd cell_files='GDS ...' -rd technology=LYT -rd layer_map=MAP

import os
import sys

import pya


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


settings = {}
for name in ("def_file", "gds_file", "lef_files", "cell_files", "technology", "layer_map"):
    value = globals().get(name, "")
    if not value:
        fail(f"-rd {name} is not given")
    settings[name] = value

# One library of cell layouts. A cell that an earlier file already holds is
# skipped, so the tile's copies of the kit's cells don't double the kit's.
cells = pya.Layout()
skip_known = pya.LoadLayoutOptions()
skip_known.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in settings["cell_files"].split():
    if not os.path.isfile(path):
        fail(f"no cell layout {path}")
    cells.read(path, skip_known)

# The technology's reader options, with every path absolute: the .lyt names
# its LEF and map files relative to the DEF's folder, and a LEF that isn't
# found only drops the vias, with a warning.
technology = pya.Technology()
technology.load(settings["technology"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in settings["lef_files"].split()]
config.map_file = os.path.abspath(settings["layer_map"])
config.read_lef_with_def = False
config.macro_layouts = [cells]
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(settings["def_file"], options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in the layout")
top = tops[0]

# Every placed cell and macro must have its drawn layout.
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    fail(f"cells without layout: {' '.join(empty[:10])}")

layout.write(settings["gds_file"])
print(f"wrote {settings['gds_file']}: top cell {top.name}, {top.child_instances()} instances, "
      f"{layout.cells()} cells")

# Copy of a GDS with the cells of the modules under new names
#
# klayout -b -r flow/handoff/rename_gds.py -rd source_file=GDS -rd target_file=GDS -rd cells='MODULE=CELL ...'

import sys

import pya


def fail(message):
    print(f"GDS RENAME FAIL: {message}")
    sys.exit(1)


settings = {}
for name in ("source_file", "target_file", "cells"):
    value = globals().get(name, "")
    if not value:
        fail(f"-rd {name} is not given")
    settings[name] = value

layout = pya.Layout()
try:
    layout.read(settings["source_file"])
except RuntimeError as error:
    fail(f"{settings['source_file']}: {error}")

# A module's cell and the cells named from it, such as the fill cell
# mbf_tile_DEF_FILL that the DEF reader makes, take the new name. The
# instances refer to cells by index, so the top's references to the tile
# follow.
names = {}
for pair in settings["cells"].split():
    module, _, name = pair.partition("=")
    for cell in layout.each_cell():
        if cell.name == module or cell.name.startswith(module + "_"):
            names[cell.cell_index()] = name + cell.name[len(module):]
kept = {cell.name for cell in layout.each_cell() if cell.cell_index() not in names}
clashes = sorted(set(names.values()) & kept)
if clashes:
    fail(f"{settings['source_file']} already holds cells {', '.join(clashes)}")

for index, name in names.items():
    print(f"{layout.cell(index).name} -> {name}")
    layout.rename_cell(index, name)

layout.write(settings["target_file"])
print(f"wrote {settings['target_file']}: {len(names)} of {layout.cells()} cells renamed")

# The block's GDS as the chip merges it: one top cell, the die's outline,
# and every hardened cell with a layout of its own
#
# klayout -b -r flow/handoff/check_gds.py -rd gds_file=GDS -rd def_file=DEF -rd top_cell=NAME
#   -rd macros='NAME ...' [-rd renamed='MODULE=CELL ...']

import re
import sys

import pya


def fail(message):
    print(f"HANDOFF GDS FAIL: {message}")
    sys.exit(1)


settings = {}
for name in ("gds_file", "def_file", "top_cell", "macros"):
    value = globals().get(name, "")
    if not value:
        fail(f"-rd {name} is not given")
    settings[name] = value

layout = pya.Layout()
try:
    layout.read(settings["gds_file"])
except RuntimeError as error:
    fail(f"{settings['gds_file']}: {error}")

# A renamed copy keeps no cell of a module's name, nor one named from it
# (the fill cell mbf_tile_DEF_FILL).
left = []
for pair in globals().get("renamed", "").split():
    module, _, name = pair.partition("=")
    for cell in layout.each_cell():
        if cell.name == module or cell.name.startswith(module + "_"):
            if cell.name != name and not cell.name.startswith(name + "_"):
                left.append(cell.name)
if left:
    fail(f"cells still named as the modules: {', '.join(sorted(left))}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [settings["top_cell"]]:
    fail(f"top cells {tops}, expected {settings['top_cell']} alone")
top = layout.cell(settings["top_cell"])

# The die's outline, within a grid step, against the boundary of all shapes;
# the supply straps may stand out of it by their own extension.
try:
    with open(settings["def_file"]) as file:
        text = file.read()
except OSError as error:
    fail(f"{settings['def_file']}: {error.strerror}")
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
if not units or not die:
    fail(f"{settings['def_file']}: no units or die area")
x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
width, height = x1 - x0, y1 - y0
box = top.dbbox()
if box.width() + 0.01 < width or box.height() + 0.01 < height:
    fail(f"layout {box.width():.3f} x {box.height():.3f} um is smaller than the die, {width:.3f} x {height:.3f} um")
if box.width() > width + 1 or box.height() > height + 1:
    fail(f"layout {box.width():.3f} x {box.height():.3f} um is larger than the die, {width:.3f} x {height:.3f} um")

# hardened cells
faults = []
for name in settings["macros"].split():
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"no cell {name}")
        continue
    placed = sum(1 for _ in top.each_inst() if _.cell.name == name)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if not placed:
        faults.append(f"{name} is never placed in {settings['top_cell']}")
    if not shapes and cell.child_cells() == 0:
        faults.append(f"{name} is an empty cell")
    print(f"{name}: {placed} placed, {shapes} shapes and {cell.child_cells()} child cells of its own")
for fault in faults:
    print(f"fault: {fault}")
if faults:
    fail(f"{len(faults)} faults")

# metal fill, which the kit draws on datatype 22 of each metal layer
fill = 0
for layer in layout.layer_indexes():
    if layout.get_info(layer).datatype == 22:
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            fill += 1
            shapes.next()

print(f"HANDOFF GDS PASS: top cell {settings['top_cell']}, {box.width():.3f} x {box.height():.3f} um, "
      f"{len(layout.layer_indexes())} layers, hardened cells {settings['macros']} merged, {fill} fill shapes")

#!/usr/bin/env python3
"""Pin order of one interface along its die edge, from a routed DEF."""

import argparse
import csv
import re
import sys

# A pin's shape turned by its placement, as (x, y) -> (x', y') in DEF's eight orientations.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Edges walked south to north, or west to east along the north and south edges.
EDGES = ("west", "east", "north", "south")


class Fail(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Fail(f"{path}: {error.strerror}")

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Fail(f"{path}: no units, die area or pins section")
    scale = float(units.group(1))

    pins = {}
    for statement in re.split(r";\s*\n", section.group(2)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        if place.group(3) not in ORIENTATIONS:
            raise Fail(f"{path}: pin {name} has the unknown orientation {place.group(3)}")
        turn = ORIENTATIONS[place.group(3)]
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        corners = [turn(x0, y0), turn(x1, y1)]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        xs = [origin_x + x for x, _ in corners]
        ys = [origin_y + y for _, y in corners]
        pins[name] = {"layer": layer.group(1), "box": (min(xs), min(ys), max(xs), max(ys))}
    if len(pins) != int(section.group(1)):
        raise Fail(f"{path}: {len(pins)} pins read, the section declares {section.group(1)}")
    return pins, tuple(int(value) for value in die.groups()), scale


def on_edge(box, die, edge):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    return {"west": x0 == left, "east": x1 == right, "south": y0 == bottom, "north": y1 == top}[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--prefix", required=True, help="name prefix of the interface's pins, such as afe_")
    parser.add_argument("--edge", required=True, choices=EDGES, help="die edge that the pins must touch")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    try:
        pins, die, scale = read_pins(args.def_file)
        group = {name: pin for name, pin in pins.items() if name.startswith(args.prefix)}
        if not group:
            raise Fail(f"{args.def_file}: no pin starts with {args.prefix}")
        faults = []
        for name, pin in sorted(group.items()):
            if pin is None:
                faults.append(f"pin {name} has no placed shape")
            elif not on_edge(pin["box"], die, args.edge):
                x0, y0, x1, y1 = (value / scale for value in pin["box"])
                faults.append(f"pin {name} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um) is not on the {args.edge} edge")
        if faults:
            raise Fail("\n".join(faults))
    except Fail as error:
        print(f"PIN ORDER FAIL: {error}", file=sys.stderr)
        return 1

    # pin centres, in order along the edge
    along = 1 if args.edge in ("west", "east") else 0
    rows = []
    for name, pin in group.items():
        x0, y0, x1, y1 = pin["box"]
        centre = ((x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale)
        rows.append((centre[along], name, pin["layer"], centre))
    rows.sort()

    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["pin", "layer", "x_um", "y_um"])
        for _, name, layer, (x, y) in rows:
            writer.writerow([name, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"{args.out}: {len(rows)} pins on the {args.edge} edge, {rows[0][1]} first and {rows[-1][1]} last")
    return 0


if __name__ == "__main__":
    sys.exit(main())

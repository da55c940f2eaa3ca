#!/usr/bin/env python3
"""Pin order of the block's edges from its routed DEF, and its check."""

import argparse
import csv
import fnmatch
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

# West and east edges are walked south to north, north and south edges west to east.
EDGES = ("west", "east", "north", "south")
COLUMNS = ["order", "pin", "layer", "x_um", "y_um"]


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
    supplies = set()
    for statement in re.split(r";\s*\n", section.group(2)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
            supplies.add(name)
            continue
        if len(re.findall(r"\+\s+PORT\b", statement)) > 1:
            raise Fail(f"{path}: signal pin {name} has more than one port")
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
    if len(pins) + len(supplies) != int(section.group(1)):
        raise Fail(f"{path}: {len(pins) + len(supplies)} pins read, the section declares {section.group(1)}")
    return pins, tuple(int(value) for value in die.groups()), scale


def read_abstract(path, macro):
    """Signal pins of one macro of a LEF abstract, with each pin's layer and centre in microns."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Fail(f"{path}: {error.strerror}")
    block = re.search(rf"^MACRO\s+{re.escape(macro)}\s*\n(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        raise Fail(f"{path}: no macro {macro}")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(\S+)\s*$", block.group(1), re.M | re.S):
        name, body, end = pin.groups()
        if end != name:
            raise Fail(f"{path}: pin {name} of {macro} ends as {end}")
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        port = re.search(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        layer = port and re.search(r"^\s*LAYER\s+(\S+)\s*;", port.group(1), re.M)
        rect = port and re.search(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", port.group(1), re.M)
        if not layer or not rect:
            raise Fail(f"{path}: pin {name} of {macro} has no shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins[name] = (layer.group(1), ((x0 + x1) / 2, (y0 + y1) / 2))
    return pins


def module_names(path, renamed):
    """Words of a renamed copy that are a module's name, or a name made from it."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Fail(f"{path}: {error.strerror}")
    words = set()
    for pair in renamed:
        module, _, cell = pair.partition("=")
        for match in re.finditer(rf"(?<![\w$]){re.escape(module)}(?:_[\w$]*)?(?![\w$])", text):
            word = match.group(0)
            if word != cell and not word.startswith(cell + "_"):
                words.add(word)
    return sorted(words)


def edges_of(box, die):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    touched = {"west": x0 == left, "east": x1 == right, "south": y0 == bottom, "north": y1 == top}
    return [edge for edge in EDGES if touched[edge]]


def microns(box, scale):
    return " ".join(f"{value / scale:.3f}" for value in box)


def ordered_rows(pins, prefix, edge, scale):
    """Rows of the pins whose names start with prefix, in order along their edge."""
    along = 1 if edge in ("west", "east") else 0
    rows = []
    for name, pin in pins.items():
        if not name.startswith(prefix):
            continue
        x0, y0, x1, y1 = pin["box"]
        centre = ((x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale)
        rows.append((centre[along], name, pin["layer"], centre))
    rows.sort()
    positions = [row[0] for row in rows]
    if len(set(positions)) != len(positions):
        raise Fail(f"two {prefix} pins share a position along the {edge} edge")
    return [
        {"order": str(index), "pin": name, "layer": layer, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}"}
        for index, (_, name, layer, (x, y)) in enumerate(rows)
    ]


def side_faults(pins, die, scale, sides):
    """Every signal pin on exactly the edge that its group names, and every group present."""
    faults = []
    used = {pattern: 0 for _, patterns in sides for pattern in patterns}
    for name, pin in sorted(pins.items()):
        wanted = [(edge, pattern) for edge, patterns in sides for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            faults.append(f"pin {name} belongs to no edge's group")
            continue
        if len({edge for edge, _ in wanted}) > 1:
            faults.append(f"pin {name} matches groups of several edges")
            continue
        edge, pattern = wanted[0]
        used[pattern] += 1
        if pin is None:
            faults.append(f"pin {name} has no placed shape")
            continue
        touched = edges_of(pin["box"], die)
        if touched != [edge]:
            where = " and ".join(touched) if touched else "no"
            faults.append(f"pin {name} ({microns(pin['box'], scale)} um) is on {where} edge, not the {edge} edge")
    faults += [f"no pin matches {pattern}" for pattern, count in used.items() if not count]
    return faults


def parse_sides(values):
    sides = []
    for value in values:
        edge, _, patterns = value.partition("=")
        if edge not in EDGES or not patterns:
            raise Fail(f"--side {value}: give EDGE=PATTERN,PATTERN")
        sides.append((edge, patterns.split(",")))
    return sides


def write(args):
    pins, die, scale = read_pins(args.def_file)
    faults = side_faults(pins, die, scale, [(args.edge, [args.prefix + "*"])])
    faults = [fault for fault in faults if "belongs to no edge's group" not in fault]
    if faults:
        raise Fail("\n".join(faults))
    rows = ordered_rows(pins, args.prefix, args.edge, scale)
    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} pins on the {args.edge} edge, {rows[0]['pin']} first and {rows[-1]['pin']} last")


def check(args):
    pins, die, scale = read_pins(args.def_file)
    faults = side_faults(pins, die, scale, parse_sides(args.side))

    # each written order against the DEF
    rows = []
    for value in args.order:
        path, prefix, edge = value.split(":")
        try:
            with open(path, newline="") as file:
                reader = csv.DictReader(file)
                written = list(reader)
                header = reader.fieldnames
        except OSError as error:
            raise Fail(f"{path}: {error.strerror}")
        if header != COLUMNS:
            faults.append(f"{path}: columns {header}, expected {COLUMNS}")
            continue
        expected = ordered_rows({name: pin for name, pin in pins.items() if pin}, prefix, edge, scale)
        if len(written) != len(expected):
            faults.append(f"{path}: {len(written)} pins, the DEF has {len(expected)} starting with {prefix}")
        for row, wanted in zip(written, expected):
            if row != wanted:
                faults.append(f"{path}: row {row} against the DEF's {wanted}")
                break
        rows += [(path, row) for row in written]
        print(f"{path}: {len(written)} rows against the {edge} edge of the DEF")

    # The same rows against the block's abstract, whose coordinates count
    # from the die's lower left corner. The rows are rounded to 1 nm.
    lef, _, macro = args.abstract.rpartition(":")
    abstract = read_abstract(lef, macro)
    differing = {}
    for path, row in rows:
        if row["pin"] not in abstract:
            differing.setdefault(path, []).append(f"{row['pin']} is no signal pin of {macro} in {lef}")
            continue
        layer, (x, y) = abstract[row["pin"]]
        x += die[0] / scale
        y += die[1] / scale
        if layer != row["layer"] or abs(x - float(row["x_um"])) > 0.001 or abs(y - float(row["y_um"])) > 0.001:
            differing.setdefault(path, []).append(
                f"{row['pin']} at {row['layer']} {row['x_um']} {row['y_um']}, in the abstract at {layer} {x:.3f} {y:.3f}")
    for path, texts in differing.items():
        more = f", and {len(texts) - 1} rows more" if len(texts) > 1 else ""
        faults.append(f"{path} against macro {macro} in {lef}: {texts[0]}{more}")
    print(f"{lef}: {len(rows)} rows against the pins of macro {macro}")

    for path in [lef] + [value.split(":")[0] for value in args.order]:
        words = module_names(path, args.renamed)
        if words:
            faults.append(f"{path} still names {', '.join(words)}")

    if faults:
        raise Fail("\n".join(faults))
    counts = {edge: sum(1 for pin in pins.values() if pin and edges_of(pin["box"], die) == [edge]) for edge in EDGES}
    print("PIN ORDER PASS: " + ", ".join(f"{counts[edge]} pins {edge}" for edge in EDGES)
          + f", {len(args.order)} orders as in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the order of one interface along its edge")
    writer.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    writer.add_argument("--prefix", required=True, help="name prefix of the interface's pins, such as afe_")
    writer.add_argument("--edge", required=True, choices=EDGES, help="die edge that the pins must touch")
    writer.add_argument("--out", required=True, help="CSV file to write")
    checker = commands.add_parser("check", help="check pin sides and written orders against the DEF")
    checker.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    checker.add_argument("--side", action="append", default=[], required=True,
                         help="EDGE=PATTERN,... for the pins that belong on that edge")
    checker.add_argument("--order", action="append", default=[], help="CSV:PREFIX:EDGE written by the write command")
    checker.add_argument("--abstract", required=True, help="LEF:MACRO, the block's abstract that the orders must match")
    checker.add_argument("--renamed", action="append", default=[],
                         help="MODULE=CELL for a cell that the copies name apart from its module")
    args = parser.parse_args()

    try:
        write(args) if args.command == "write" else check(args)
    except Fail as error:
        for line in str(error).splitlines():
            print(f"PIN ORDER FAIL: {line}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Put the wiring of routed nets, and the cells that their route added, from one DEF into another of the same layout."""

import argparse
import re
import sys


def section_entries(lines, section):
    """Spans (first, last line) of each entry of a DEF section, by name."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if re.match(section + r" \d+ ;", text):
            inside = True
            continue
        if text == "END " + section:
            return entries
        if not inside:
            continue
        if text.startswith("- "):
            name = text.split()[1]
            first = index
        if name is not None and text.endswith(";"):
            entries[name] = (first, index)
            name = None
    raise ValueError(f"no complete {section} section")


def section_header(lines, section):
    for index, line in enumerate(lines):
        match = re.match(section + r" (\d+) ;", line.strip())
        if match:
            return index, int(match.group(1))
    raise ValueError(f"no {section} section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept as they are")
    parser.add_argument("--wires", required=True, help="DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--cells", required=True, help="names of the cells that the route added, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as file:
        base = file.readlines()
    with open(args.wires) as file:
        wires = file.readlines()
    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    with open(args.cells) as file:
        cells = [line.strip() for line in file if line.strip()]

    # cells that the route added, such as antenna diodes
    base_cells = section_entries(base, "COMPONENTS")
    wire_cells = section_entries(wires, "COMPONENTS")
    for name in cells:
        if name in base_cells or name not in wire_cells:
            sys.exit(f"new cell {name} is {'already in ' + args.base if name in base_cells else 'missing from ' + args.wires}")
    if len(wire_cells) != len(base_cells) + len(cells) or set(base_cells) - set(wire_cells):
        sys.exit(f"{args.wires} has {len(wire_cells)} components, {args.base} {len(base_cells)} and {len(cells)} new")
    header, count = section_header(base, "COMPONENTS")
    end = max(last for first, last in base_cells.values()) if base_cells else header
    added = "".join("".join(wires[wire_cells[name][0]:wire_cells[name][1] + 1]) for name in cells)

    base_entries = section_entries(base, "NETS")
    wire_entries = section_entries(wires, "NETS")

    replacements = {}
    for name in names:
        if name not in base_entries or name not in wire_entries:
            sys.exit(f"net {name} is missing from {args.base if name not in base_entries else args.wires}")
        first, last = wire_entries[name]
        text = "".join(wires[first:last + 1])
        if "+ ROUTED" not in text:
            sys.exit(f"net {name} has no wiring in {args.wires}")
        replacements[base_entries[name][0]] = (base_entries[name][1], text)

    with open(args.output, "w") as file:
        index = 0
        while index < len(base):
            if index in replacements:
                last, text = replacements[index]
                file.write(text)
                index = last + 1
                continue
            if index == header:
                file.write(f"COMPONENTS {count + len(cells)} ;\n")
            else:
                file.write(base[index])
            if index == end:
                file.write(added)
            index += 1
    print(f"nets spliced: {len(replacements)}, cells added: {len(cells)}")


if __name__ == "__main__":
    main()

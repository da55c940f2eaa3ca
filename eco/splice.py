#!/usr/bin/env python3
"""Put the wiring of routed nets from one DEF into another of the same layout."""

import argparse
import re
import sys


def net_entries(lines):
    """Spans (first, last line) of each net in the NETS section, by name."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if re.match(r"NETS \d+ ;", text):
            inside = True
            continue
        if text == "END NETS":
            return entries
        if not inside:
            continue
        if text.startswith("- "):
            name = text.split()[1]
            first = index
        if name is not None and text.endswith(";"):
            entries[name] = (first, index)
            name = None
    raise ValueError("no complete NETS section")


def components(lines):
    for line in lines:
        match = re.match(r"COMPONENTS (\d+) ;", line.strip())
        if match:
            return int(match.group(1))
    raise ValueError("no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept as they are")
    parser.add_argument("--wires", required=True, help="DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as file:
        base = file.readlines()
    with open(args.wires) as file:
        wires = file.readlines()
    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]

    if components(base) != components(wires):
        sys.exit(f"{args.wires} has {components(wires)} components, {args.base} {components(base)}")
    base_entries = net_entries(base)
    wire_entries = net_entries(wires)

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
            else:
                file.write(base[index])
                index += 1
    print(f"nets spliced: {len(replacements)}")


if __name__ == "__main__":
    main()

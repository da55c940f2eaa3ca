#!/usr/bin/env python3
"""Clock net capacitance and endpoint slack of a frozen layout against its ECO."""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def clock_nets(def_file):
    """Names of the nets that the DEF marks as clock nets."""
    names = set()
    inside = False
    name = None
    with open(def_file) as file:
        for line in file:
            text = line.strip()
            if re.match(r"NETS \d+ ;", text):
                inside = True
                continue
            if text == "END NETS":
                return names
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
            if name is not None and "+ USE CLOCK" in text:
                names.add(name)
            if text.endswith(";"):
                name = None
    raise ValueError(f"{def_file} has no complete NETS section")


def fill_shapes(def_file):
    """Metal fill rectangles as (layer, x0, y0, x1, y1)."""
    shapes = set()
    inside = False
    with open(def_file) as file:
        for line in file:
            text = line.strip()
            if re.match(r"FILLS \d+ ;", text):
                inside = True
                continue
            if text == "END FILLS":
                return shapes
            if inside:
                match = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if not match:
                    raise ValueError(f"{def_file}: unread fill line {text}")
                shapes.add((match.group(1), *map(int, match.group(2, 3, 4, 5))))
    raise ValueError(f"{def_file} has no complete FILLS section")


def routed_boxes(def_file, names):
    """Bounding boxes of the wire segments of the named nets, in DEF units."""
    boxes = []
    inside = False
    current = None
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    with open(def_file) as file:
        for line in file:
            text = line.strip()
            if re.match(r"NETS \d+ ;", text):
                inside = True
                continue
            if text == "END NETS":
                return boxes
            if not inside:
                continue
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
            if current in names:
                points = re.findall(point, text)
                if points:
                    x, y = int(points[0][0]), int(points[0][1])
                    xs, ys = [x], [y]
                    for px, py in points[1:]:
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        xs.append(x)
                        ys.append(y)
                    boxes.append((min(xs), min(ys), max(xs), max(ys)))
            if text.endswith(";"):
                current = None
    raise ValueError(f"{def_file} has no complete NETS section")


def net_capacitance(spef_file):
    """Total capacitance of each net in fF."""
    names = {}
    totals = {}
    scale = None
    with open(spef_file) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()] * 1e3
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                totals[names.get(key, key).replace("\\", "")] = float(total) * scale
            elif line.startswith("*") and not totals:
                parts = line.split()
                if len(parts) == 2 and re.match(r"\*\d+$", parts[0]):
                    names[parts[0]] = parts[1]
    if scale is None or not totals:
        raise ValueError(f"{spef_file} has no unit or no nets")
    return totals


def endpoints(table):
    """{endpoint: (setup, hold, clock latency or None)} from a flat timing dump."""
    values = {}
    with open(table) as file:
        header = file.readline().split()
        if header != ["endpoint", "setup_ns", "hold_ns", "clock_ns"]:
            raise ValueError(f"{table} has no endpoint table")
        for line in file:
            name, setup, hold, clock = line.split()
            values[name] = (float(setup), float(hold), None if clock == "-" else float(clock))
    if not values:
        raise ValueError(f"{table} lists no endpoints")
    return values


def difference(before, after):
    # an unconstrained check reads inf on both sides
    return 0.0 if before == after else after - before


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--frozen-parasitics", required=True, help="folder of the frozen top's SPEF, one a corner")
    parser.add_argument("--eco-parasitics", required=True, help="folder of the ECO top's SPEF")
    parser.add_argument("--frozen-flat", required=True, help="folder of the frozen top's flat timing")
    parser.add_argument("--eco-flat", required=True, help="folder of the ECO top's flat timing")
    parser.add_argument("--changed", required=True, help="instances whose pins the ECO changed, one a line")
    parser.add_argument("--routed", required=True, help="nets that the ECO routed, one a line")
    parser.add_argument("--fill-reach-um", type=float, default=10.0)
    parser.add_argument("--capacitance-ff", type=float, default=1.0)
    parser.add_argument("--slack-ns", type=float, default=0.010)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Written by eco/compare.py (make eco-compare): {args.frozen_def} against {args.eco_def}"]
    clocks = clock_nets(args.frozen_def)
    spefs = sorted(Path(args.frozen_parasitics).glob("*.spef"))
    if not spefs:
        sys.exit(f"no parasitics in {args.frozen_parasitics}")
    for spef in spefs:
        before = net_capacitance(spef)
        after = net_capacitance(Path(args.eco_parasitics) / spef.name)
        missing = sorted(name for name in clocks if name not in before or name not in after)
        changed_clocks = []
        for name in sorted(clocks):
            if name in before and name in after and abs(after[name] - before[name]) > args.capacitance_ff:
                changed_clocks.append((name, before[name], after[name]))
        lines.append(f"{spef.stem}: clock nets of the frozen top {len(clocks)}, compared {len(clocks) - len(missing)}, "
                     f"changed by more than {args.capacitance_ff} fF: {len(changed_clocks)}")
        for name in missing:
            lines.append(f"  missing from a parasitics file: {name}")
        for name, old, new in changed_clocks:
            lines.append(f"  {name} {old:.2f} -> {new:.2f} fF ({new - old:+.2f})")

    # metal fill laid again by the ECO, and how far the changed shapes reach
    old_fill = fill_shapes(args.frozen_def)
    new_fill = fill_shapes(args.eco_def)
    changed_fill = old_fill ^ new_fill
    lines.append(f"metal fill shapes: frozen {len(old_fill)}, ECO {len(new_fill)}, "
                 f"only in the frozen top {len(old_fill - new_fill)}, only in the ECO {len(new_fill - old_fill)}")
    with open(args.routed) as file:
        routed = {line.strip().replace("\\", "") for line in file if line.strip()}
    reach = args.fill_reach_um * 1000
    bins = {}
    for box in routed_boxes(args.eco_def, routed):
        for x in range(int(box[0] - reach) // 10000, int(box[2] + reach) // 10000 + 1):
            for y in range(int(box[1] - reach) // 10000, int(box[3] + reach) // 10000 + 1):
                bins.setdefault((x, y), []).append(box)
    far = 0
    for shape in changed_fill:
        near = False
        for box in bins.get((shape[1] // 10000, shape[2] // 10000), []):
            if (shape[1] - reach < box[2] and box[0] < shape[3] + reach
                    and shape[2] - reach < box[3] and box[1] < shape[4] + reach):
                near = True
                break
        far += not near
    lines.append(f"  changed fill shapes farther than {args.fill_reach_um:g} um from every routed net's wire: {far}")
    for layer in sorted({shape[0] for shape in changed_fill}):
        shapes = [shape for shape in changed_fill if shape[0] == layer]
        box = (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))
        lines.append(f"  {layer}: {len(shapes)} changed shapes within ({box[0] / 1000:.1f} {box[1] / 1000:.1f}) "
                     f"({box[2] / 1000:.1f} {box[3] / 1000:.1f}) um")

    with open(args.changed) as file:
        changed = {line.strip().replace("\\", "") for line in file if line.strip()}
    tables = sorted(Path(args.frozen_flat).glob("*.endpoints"))
    if not tables:
        sys.exit(f"no endpoint tables in {args.frozen_flat}")
    for table in tables:
        old = endpoints(table)
        new = endpoints(Path(args.eco_flat) / table.name)
        frozen = [name for name in old if name in new]
        moved = []
        for name in frozen:
            setup = difference(old[name][0], new[name][0])
            hold = difference(old[name][1], new[name][1])
            if abs(setup) > args.slack_ns or abs(hold) > args.slack_ns:
                clock = None
                if old[name][2] is not None and new[name][2] is not None:
                    clock = new[name][2] - old[name][2]
                instance = name.rsplit("/", 1)[0]
                moved.append((name, setup, hold, clock, instance in changed))
        at_changed = sum(1 for item in moved if item[4])
        lines.append(f"{table.stem}: frozen endpoints {len(frozen)} (frozen top {len(old)}, ECO {len(new)}), "
                     f"moved by more than {args.slack_ns * 1000:.0f} ps: {len(moved)}, "
                     f"of them at changed registers: {at_changed}")
        for name, setup, hold, clock, at in sorted(moved, key=lambda item: -max(abs(item[1]), abs(item[2]))):
            clock_text = "-" if clock is None else f"{clock * 1000:+.1f}"
            lines.append(f"  {name} setup {setup * 1000:+.1f} ps, hold {hold * 1000:+.1f} ps, "
                         f"clock {clock_text} ps{', changed register' if at else ''}")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))


if __name__ == "__main__":
    main()

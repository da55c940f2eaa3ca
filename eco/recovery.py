#!/usr/bin/env python3
"""ECO 2 area and power recovery: candidates, estimate and the check after layout."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


class Fail(Exception):
    pass


# layout

def read_lef(files):
    """Masters by name: size, class and pin shapes {pin: [(layer, x0, y0, x1, y1)]}, OBS under ''."""
    masters = {}
    for file_name in files:
        text = Path(file_name).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([^;]+);", body)
            shapes = collections.defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                shapes[pin] = rects(pin_body)
            obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
            if obs:
                shapes[""] = rects(obs.group(1))
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).split() if kind else [],
                "shapes": dict(shapes),
            }
    return masters


def rects(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, *map(float, words[1:5])))
    return found


def read_def(file_name):
    """Components {name: master} and nets {name: {"pins": [(inst, pin)], "use": USE}}."""
    components = {}
    nets = {}
    section = None
    current = None
    in_routing = False
    with open(file_name) as file:
        for line in file:
            text = line.strip()
            if re.match(r"COMPONENTS \d+ ;", text):
                section = "components"
                continue
            if re.match(r"NETS \d+ ;", text):
                section = "nets"
                continue
            if text in ("END COMPONENTS", "END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    current = nets[name] = {"pins": [], "use": "SIGNAL"}
                    in_routing = False
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                if not in_routing:
                    head = text.split("+", 1)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        current["pins"].append((inst.replace("\\", ""), pin))
                    if len(head) > 1:
                        in_routing = True
                use = re.search(r"\+ USE (\w+)", text)
                if use:
                    current["use"] = use.group(1)
                if text.endswith(";"):
                    current = None
    if not components or not nets:
        raise Fail(f"{file_name} has no complete COMPONENTS or NETS section")
    return components, nets


# library

def read_liberty(file_name):
    """Cells {name: {"area": a, "dont_use": bool, "pins": {pin: (direction, function)}}}."""
    text = Path(file_name).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        pins = {}
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin_match.end():pin_match.end() + 4000]
            direction = re.search(r"direction\s*:\s*(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing", 1)[0])
            pins[pin_match.group(1)] = (direction.group(1) if direction else "",
                                        function.group(1).replace(" ", "") if function else "")
        cells[name] = {"area": float(area.group(1)) if area else 0.0,
                       "dont_use": bool(re.search(r"dont_use\s*:\s*true", body)), "pins": pins}
    if not cells:
        raise Fail(f"{file_name} has no cells")
    return cells


def smaller_options(master, library, barred):
    """Smaller drives of the same function, smallest first."""
    match = re.fullmatch(r"(.+)_(\d+)", master)
    if not match or master not in library:
        return []
    base, drive = match.group(1), int(match.group(2))
    options = []
    for name, cell in library.items():
        other = re.fullmatch(r"(.+)_(\d+)", name)
        if not other or other.group(1) != base or int(other.group(2)) >= drive:
            continue
        if cell["dont_use"] or any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in barred):
            continue
        if cell["pins"] != library[master]["pins"]:
            continue
        options.append((int(other.group(2)), name))
    return [name for _, name in sorted(options)]


# trees left alone

BUFFERING = re.compile(r"sg13g2_(buf|inv|dlygate\w*|slgcp)_\d+$")


def tree_nets(roots, components, nets, by_pin):
    """Nets reached from the roots through buffers, inverters, delay cells and clock gates."""
    found = set()
    queue = list(roots)
    while queue:
        net = queue.pop()
        if net in found or net not in nets:
            continue
        found.add(net)
        for inst, pin in nets[net]["pins"]:
            master = components.get(inst, "")
            if inst == "PIN" or not BUFFERING.match(master):
                continue
            if pin in ("A", "CLK", "GATE", "SCE"):
                for output in ("X", "Y", "GCLK"):
                    if (inst, output) in by_pin:
                        queue.append(by_pin[(inst, output)])
    return found


def candidates(args):
    components, nets = read_def(args.def_file)
    library = read_liberty(args.liberty)
    masters = read_lef(args.lef)
    by_pin = {}
    port_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                port_net[pin] = name
            else:
                by_pin[(inst, pin)] = name

    def roots_of(names):
        found = []
        for root in names:
            if "/" in root:
                inst, pin = root.split("/")
                if (inst, pin) not in by_pin:
                    raise Fail(f"no net on {root}")
                found.append(by_pin[(inst, pin)])
            elif root in port_net:
                found.append(port_net[root])
            else:
                raise Fail(f"no port {root}")
        return found

    clock = tree_nets(roots_of(args.clock_roots), components, nets, by_pin)
    clock |= {name for name, net in nets.items() if net["use"] == "CLOCK"}
    reset = tree_nets(roots_of(args.reset_roots), components, nets, by_pin)
    left = collections.Counter()
    held = {}
    for name in sorted(clock | reset):
        for inst, _ in nets[name]["pins"]:
            if inst != "PIN":
                held.setdefault(inst, "clock tree" if name in clock else "reset tree")
    for name in port_net.values():
        for inst, _ in nets[name]["pins"]:
            if inst != "PIN":
                held.setdefault(inst, "on a port's net")
    for pattern in args.keep:
        for inst in components:
            if re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), inst):
                held.setdefault(inst, "kept by name")

    rows = []
    for inst, master in sorted(components.items()):
        lef = masters.get(master)
        if lef is None:
            raise Fail(f"no LEF for {master} ({inst})")
        if lef["class"][:1] == ["BLOCK"] or lef["class"][-1:] in (["SPACER"], ["ANTENNACELL"], ["WELLTAP"]):
            continue
        options = smaller_options(master, library, args.dont_use)
        if not options:
            continue
        if inst in held:
            left[held[inst]] += 1
            continue
        rows.append(f"{inst} {master} {' '.join(options)}")
    Path(args.output).write_text("\n".join(rows) + "\n")
    Path(args.held).write_text("".join(f"{inst} {why}\n" for inst, why in sorted(held.items())))
    Path(args.trees).write_text("".join(f"{name}\n" for name in sorted(clock | reset)))
    print(f"candidates: {len(rows)} cells with a smaller drive; left alone: "
          + ", ".join(f"{count} on the {kind}" if "tree" in kind else f"{count} {kind}" for kind, count in sorted(left.items())))
    print(f"clock nets: {len(clock)}, reset tree nets: {len(reset)}")


# estimate

def pins_move(old, new, masters):
    """True where a signal pin of the new master differs in shape from the old one's."""
    old_shapes = masters[old]["shapes"]
    new_shapes = masters[new]["shapes"]
    for pin, shapes in old_shapes.items():
        if pin in ("", "VDD", "VSS"):
            continue
        if sorted(shapes) != sorted(new_shapes.get(pin, [])):
            return True
    return False


def read_power(file_name):
    power = {}
    with open(file_name) as file:
        if file.readline().split() != ["instance", "master", "power_w"]:
            raise Fail(f"{file_name}: unread header")
        for line in file:
            inst, master, watts = line.split()
            power[inst] = (master, float(watts))
    if not power:
        raise Fail(f"{file_name} has no cells")
    return power


def utilization(components, masters, die):
    """The floorplan check's measure: cells and SRAMs over the die outside the tiles."""
    cells = sram = tiles = 0.0
    for inst, master in components.items():
        lef = masters[master]
        size = lef["width"] * lef["height"]
        if lef["class"][:1] == ["BLOCK"]:
            if master.startswith("RM_"):
                sram += size
            else:
                tiles += size
        elif lef["class"][-1:] not in (["SPACER"], ["WELLTAP"], ["ANTENNACELL"]):
            cells += size
    return cells + sram, die - tiles


def estimate(args):
    masters = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", Path(args.def_file).read_text()[:20000])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.def_file).read_text()[:20000]).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    used, room = utilization(components, masters, (x1 - x0) * (y1 - y0))
    changes = [line.split()[:3] for line in read_lines(args.changes)]
    taken = [line.split()[:4] for line in read_lines(args.removals)]
    for inst, old, new in changes:
        if components.get(inst) != old:
            raise Fail(f"{inst} is not a {old} in {args.def_file}")
    for inst, master, source, sink in taken:
        if components.get(inst) != master:
            raise Fail(f"{inst} is not a {master} in {args.def_file}")
    modules = dict(line.split()[:2] for line in read_lines(args.modules))
    before = read_power(args.power_before)
    after = read_power(args.power_after)
    by_inst = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            by_inst[inst].append((pin, name, net["use"]))

    area = lambda master: masters[master]["width"] * masters[master]["height"]
    moved_nets = set()
    moved_cells = []
    by_module = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_type = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, old, new in changes + [(inst, master, "(taken out)") for inst, master, _, _ in taken]:
        saved_power = before[inst][1] - (after[inst][1] if inst in after else 0.0)
        saved_area = area(old) - (area(new) if new in masters else 0.0)
        for table, key in ((by_module, modules.get(inst, "-")), (by_type, f"{old} -> {new}")):
            table[key][0] += 1
            table[key][1] += saved_area
            table[key][2] += saved_power
        if new in masters and pins_move(old, new, masters):
            moved_cells.append(inst)
            for pin, net, use in by_inst[inst]:
                if use not in ("POWER", "GROUND"):
                    moved_nets.add(net)
    joined = {source for _, _, source, _ in taken}
    moved_nets -= {sink for _, _, _, sink in taken}

    own = lambda table: sum(watts for master, watts in table.values()
                            if masters.get(master, {}).get("class", [""])[:1] != ["BLOCK"])
    total = lambda table: sum(watts for master, watts in table.values())
    returned = sum(row[1] for row in by_module.values())
    lines = [
        f"cells resized: {len(changes)}",
        f"buffers taken out: {len(taken)}",
        f"cells resized whose pins move: {len(moved_cells)}",
        f"nets routed again: {len(moved_nets | joined)} ({len(moved_nets)} on moved pins, {len(joined)} joined)",
        f"area returned: {returned:.1f} um2",
        f"utilization: {100 * used / room:.2f}% -> {100 * (used - returned) / room:.2f}% (cells and SRAMs over "
        f"{room:.0f} um2 outside the tiles)",
        f"power, the top's own cells: {1e3 * own(before):.3f} -> {1e3 * own(after):.3f} mW "
        f"({1e3 * (own(after) - own(before)):+.3f} mW)",
        f"power, the whole top: {1e3 * total(before):.3f} -> {1e3 * total(after):.3f} mW",
        "",
        "by module: cells, area returned (um2), power saved (uW)",
    ]
    for key, (count, saved, watts) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {key:30s} {count:5d} {saved:9.1f} {1e6 * watts:9.1f}")
    lines.append("")
    lines.append("by cell type: cells, area returned (um2), power saved (uW)")
    for key, (count, saved, watts) in sorted(by_type.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {key:46s} {count:5d} {saved:9.1f} {1e6 * watts:9.1f}")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    Path(args.nets).write_text("\n".join(sorted(moved_nets | joined)) + "\n")
    Path(args.cells).write_text("\n".join(sorted(moved_cells)) + "\n")
    print(report, end="")


# buffers taken out

def read_screen(files):
    """Per buffer: master and, per mode and corner, setup and hold slack through it and its least delay."""
    table = {}
    for file_name in files:
        mode, corner = Path(file_name).stem.split("_", 1)
        with open(file_name) as file:
            for line in file:
                inst, master, setup, hold, delay = line.split()
                entry = table.setdefault(inst, {"master": master, "figures": {}})
                entry["figures"][(mode, corner)] = tuple(map(float, (setup, hold, delay)))
    if not table:
        raise Fail("no buffers in the screening tables")
    return table


def removals(args):
    components, nets = read_def(args.def_file)
    masters = read_lef(args.lef)
    table = read_screen(args.screen)
    held = {line.split()[0] for line in Path(args.held).read_text().split("\n") if line.strip()}
    resized = {line.split()[0] for line in Path(args.changes).read_text().split("\n") if line.strip()}
    dropped = set(Path(args.dropped).read_text().split()) if args.dropped else set()
    by_pin = {}
    port_nets = set()
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                port_nets.add(name)
            else:
                by_pin[(inst, pin)] = name
    hold_floor = dict(zip(args.corners, args.hold_floors))
    limits = dict(zip(args.limit_clocks, args.limits))
    area = lambda master: masters[master]["width"] * masters[master]["height"]
    chosen = []
    taken_nets = set()
    left = collections.Counter()
    order = sorted(table.items(), key=lambda item: -area(item[1]["master"]))
    total = 0.0
    for inst, entry in order:
        if not re.match(args.repair_names, inst) or inst in held or inst in resized or inst in dropped:
            continue
        source = by_pin.get((inst, "A"))
        sink = by_pin.get((inst, "X"))
        if source is None or sink is None or sink in port_nets:
            left["joined to a port or unconnected"] += 1
            continue
        figures = entry["figures"]
        if len(figures) != len(args.corners) * 2:
            raise Fail(f"{inst} is missing from some screening tables")
        limit = limits["aclk"] if inst in set(Path(args.aclk_cells).read_text().split()) else limits["clk"]
        setup_ok = all(setup >= limit + args.margin for (mode, corner), (setup, hold, delay) in figures.items()
                       if corner == args.corners[0])
        hold_ok = all(hold - delay >= hold_floor[corner] for (mode, corner), (setup, hold, delay) in figures.items())
        if not setup_ok:
            left["setup slack under the limit"] += 1
            continue
        if not hold_ok:
            left["hold needs it"] += 1
            continue
        # One buffer a net, so that the removals don't add up on one path
        if source in taken_nets or sink in taken_nets:
            left["beside another removal"] += 1
            continue
        chosen.append((inst, entry["master"], source, sink))
        taken_nets.update((source, sink))
        total += area(entry["master"])
        if total >= args.area:
            break
    Path(args.output).write_text("".join(f"{inst} {master} {source} {sink}\n" for inst, master, source, sink in chosen))
    print(f"buffers to take out: {len(chosen)}, {total:.1f} um2; left in: "
          + ", ".join(f"{count} {why}" for why, count in sorted(left.items())))


def merge_spef(args):
    """The parasitics with each removed buffer's two nets joined at its place by a short."""
    removed = [line.split() for line in Path(args.removals).read_text().split("\n") if line.strip()]
    lines = Path(args.spef).read_text().split("\n")
    index = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            words = line.split()
            if len(words) == 2:
                index[words[1].replace("\\", "")] = words[0]
    blocks = {}
    order = []
    head = []
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            current = line.split()[1]
            blocks[current] = [line]
            order.append(current)
        elif current is not None:
            blocks[current].append(line)
            if line.startswith("*END"):
                current = None
        elif not order:
            head.append(line)
    rename = {}
    joins = {}
    for inst, master, source, sink in removed:
        if inst not in index or source not in index or sink not in index:
            raise Fail(f"{inst}, {source} or {sink} is not in {args.spef}")
        cell, first, second = index[inst], index[source], index[sink]
        if first not in blocks or second not in blocks:
            raise Fail(f"no parasitics for {source} or {sink}")
        if second in joins or first in joins.values() or second in joins.values() or first in joins:
            raise Fail(f"{inst} joins a net that another removal joins")
        joins[first] = second
        rename[f"{cell}:A"] = f"{first}:900001"
        rename[f"{cell}:X"] = f"{first}:900002"
        for line in blocks[second]:
            for token in line.split():
                if token.startswith(second + ":"):
                    rename[token] = f"{first}:{800000 + int(token.split(':')[1])}"

    def renamed(line):
        return " ".join(rename.get(token, token) for token in line.split())

    def sections(block):
        parts = {"CONN": [], "CAP": [], "RES": []}
        part = None
        for line in block[1:]:
            word = line.strip()
            if word in ("*CONN", "*CAP", "*RES"):
                part = word[1:]
            elif word.startswith("*END"):
                part = None
            elif part and word:
                parts[part].append(line)
        return parts

    out = ["\n".join(head)]
    for name in order:
        if name in joins.values():
            continue
        block = blocks[name]
        if name not in joins and not any(token in rename for line in block for token in line.split()):
            out.append("\n".join(block))
            continue
        parts = sections(block)
        total = float(block[0].split()[2])
        if name in joins:
            other = joins[name]
            extra = sections(blocks[other])
            total += float(blocks[other][0].split()[2])
            cell = [key.split(":")[0] for key, value in rename.items() if value == f"{name}:900001"][0]
            parts["CONN"] = [line for line in parts["CONN"] if not line.split()[1].startswith(cell + ":")] + \
                [line for line in extra["CONN"] if not line.split()[1].startswith(cell + ":")]
            parts["CAP"] += extra["CAP"]
            parts["RES"] += extra["RES"] + [f"0 {name}:900001 {name}:900002 0.001"]
        text = [f"*D_NET {name} {total:.6g}", "*CONN"] + parts["CONN"] + ["*CAP"]
        text += [" ".join([str(number)] + renamed(line).split()[1:]) for number, line in enumerate(parts["CAP"], 1)]
        text += ["*RES"]
        text += [" ".join([str(number)] + renamed(line).split()[1:]) for number, line in enumerate(parts["RES"], 1)]
        text += ["*END", ""]
        out.append("\n".join(text))
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"parasitics: {len(joins)} pairs of nets joined")


# selection over every mode and corner

def run_session(args, work, mode, corner, name, settings):
    env = dict(os.environ)
    env.update({
        "RECOVERY_LIBS": args.libs[corner],
        "RECOVERY_NETLIST": args.netlist,
        "RECOVERY_SPEF": settings.pop("spef", f"{args.parasitics}/{corner}.spef"),
        "RECOVERY_SDC": args.sdc[mode],
        "RECOVERY_LIMITS": " ".join(f"{clock} {limit}" for clock, limit in zip(args.limit_clocks, args.limits)),
        "RECOVERY_CHECKS": "setup hold" if corner == args.corners[0] else "hold",
        "RECOVERY_DERATE": str(args.derate),
        "RECOVERY_HOLD_MARGIN": str(args.hold_margin),
        "RECOVERY_HOLD_FLOOR": str(args.hold_floors[args.corners.index(corner)] + args.hold_allowance),
        "RECOVERY_CHANGES": f"{work}/changes.txt",
        "RECOVERY_REPORT": f"{work}/{name}.txt",
        "RECOVERY_MAX_CAPACITANCE": str(args.max_capacitance),
        "RECOVERY_MAX_TRANSITION": str(args.max_transition),
    })
    if args.rule_share:
        env["RECOVERY_RULE_SHARE"] = str(args.rule_share)
    env.update(settings)
    log = f"{work}/{name}.log"
    with open(log, "w") as file:
        process = subprocess.Popen(args.sta.split() + [args.script], env=env, stdout=file, stderr=subprocess.STDOUT)
    return process, log


def finish(runs):
    results = {}
    for key, (process, log) in runs.items():
        process.wait()
        text = Path(log).read_text()
        if "RECOVERY PASS" not in text and "RECOVERY FAIL" not in text:
            raise Fail(f"{log} ends without a verdict")
        if "RECOVERY FAIL: " in text and not re.search(r"RECOVERY FAIL: \d+ cells", text):
            raise Fail(f"{log}: " + re.search(r"RECOVERY FAIL: (.*)", text).group(1))
        before = re.search(r"before: worst setup (\S+) ns, worst hold (\S+) ns", text)
        after = re.search(r"after: worst setup (\S+) ns, worst hold (\S+) ns", text)
        results[key] = {"log": log, "text": text, "before": before.groups(), "after": after.groups(),
                        "pass": "RECOVERY PASS" in text}
    return results


def read_lines(file_name):
    path = Path(file_name)
    return [line for line in path.read_text().split("\n") if line.strip()] if path.exists() else []


def select(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    first = (args.modes[0], args.corners[0])

    # Candidates that the router could not reach stay as they are.
    blocked = {line.split()[0] for line in read_lines(args.blocked)}
    reachable = [line for line in read_lines(args.candidates) if line.split()[0] not in blocked]
    (work / "reachable.txt").write_text("".join(line + "\n" for line in reachable))
    print(f"candidates within the router's reach: {len(reachable)}")

    # smaller drives, chosen at the slow corner in the first mode
    runs = {first: run_session(args, work, *first, "select", {
        "RECOVERY_CANDIDATES": str(work / "reachable.txt"), "RECOVERY_MARGIN": str(args.margin),
        "RECOVERY_GUARD": str(args.guard), "RECOVERY_ACLK_CELLS": f"{work}/aclk_cells.txt"})}
    finish(runs)
    print(f"smaller drives chosen: {len(read_lines(work / 'changes.txt'))}")

    # every other mode and corner gives back the drives on its worst paths
    before = {}
    for rounds in range(3):
        changed = False
        for mode, corner in sessions:
            name = f"guard_{mode}_{corner}"
            runs = {(mode, corner): run_session(args, work, mode, corner, name, {
                "RECOVERY_GUARD": str(args.guard), "RECOVERY_REVERTED": f"{work}/{name}_reverted.txt"})}
            result = finish(runs)[(mode, corner)]
            before[(mode, corner)] = result["before"]
            reverted = set(read_lines(f"{work}/{name}_reverted.txt"))
            if reverted:
                changed = True
                kept = [line for line in read_lines(work / "changes.txt") if line.split()[0] not in reverted]
                (work / "changes.txt").write_text("".join(line + "\n" for line in kept))
                print(f"{mode} {corner}: {len(reverted)} cells keep their drive")
        if not changed:
            break
    else:
        raise Fail("the smaller drives did not settle in three rounds")
    print(f"smaller drives kept: {len(read_lines(work / 'changes.txt'))}")

    # buffers of the repair that their paths no longer need
    screen = work / "screen"
    screen.mkdir(exist_ok=True)
    runs = {session: run_session(args, work, *session, f"screen_{session[0]}_{session[1]}", {
        "RECOVERY_SCREEN": f"{screen}/{session[0]}_{session[1]}.txt",
        "RECOVERY_REPAIR_NAMES": args.repair_names}) for session in sessions}
    finish(runs)
    dropped = work / "dropped.txt"
    dropped.write_text("".join(name + "\n" for name in sorted(blocked)))
    for rounds in range(args.rounds):
        removal_args = argparse.Namespace(
            def_file=args.def_file, lef=args.lef, screen=sorted(str(file) for file in screen.glob("*.txt")),
            held=args.held, changes=str(work / "changes.txt"), dropped=str(dropped),
            aclk_cells=str(work / "aclk_cells.txt"), repair_names=args.repair_names, corners=args.corners,
            hold_floors=[floor + args.hold_allowance for floor in args.hold_floors],
            limit_clocks=args.limit_clocks, limits=args.limits, margin=args.margin, area=args.removal_area,
            output=str(work / "removals.txt"))
        removals(removal_args)
        for corner in args.corners:
            merge_spef(argparse.Namespace(spef=f"{args.parasitics}/{corner}.spef", removals=str(work / "removals.txt"),
                                          output=str(work / f"{corner}.spef")))
        runs = {session: run_session(args, work, *session, f"check_{session[0]}_{session[1]}", {
            "RECOVERY_REMOVALS": str(work / "removals.txt"), "spef": str(work / f"{session[1]}.spef"),
            "RECOVERY_BEFORE": " ".join(before[session]), "RECOVERY_GUARD": str(args.guard),
            "RECOVERY_REVERTED": f"{work}/check_{session[0]}_{session[1]}_reverted.txt",
            "RECOVERY_NET_TABLE": f"{work}/nets_{session[0]}_{session[1]}.txt",
            **({"RECOVERY_MODULES": f"{work}/modules.txt"} if session == first else {})}) for session in sessions}
        results = finish(runs)
        stay = set()
        reverted = set()
        for session, result in results.items():
            stay.update(re.findall(r"removal fault: (\S+)", result["text"]))
            for line in read_lines(f"{work}/check_{session[0]}_{session[1]}_reverted.txt"):
                if line.startswith("buffer "):
                    stay.add(line.split()[1])
                else:
                    reverted.add(line)
        if reverted:
            kept = [line for line in read_lines(work / "changes.txt") if line.split()[0] not in reverted]
            (work / "changes.txt").write_text("".join(line + "\n" for line in kept))
        print(f"round {rounds + 1}: {len(stay)} removals stay in, {len(reverted)} smaller drives given back")
        if not stay and not reverted and all(result["pass"] for result in results.values()):
            break
        dropped.write_text(dropped.read_text() + "".join(name + "\n" for name in sorted(stay)))
    else:
        raise Fail(f"the removals did not settle in {args.rounds} rounds")
    for session, result in results.items():
        print(f"{session[0]} {session[1]}: worst setup {result['before'][0]} -> {result['after'][0]} ns, "
              f"hold {result['before'][1]} -> {result['after'][1]} ns")

    # Nets on paths under the setup limit and its margin, and nets whose
    # hold would fall under the floor if a new route took away their wire
    # delay: the layout stage routes none of them again for a resized cell
    # or a held wire beside one.
    critical = set()
    for mode, corner in sessions:
        floor = args.hold_floors[args.corners.index(corner)] + args.hold_allowance
        for line in read_lines(f"{work}/nets_{mode}_{corner}.txt"):
            net, setup, hold, wire = line.split()
            if float(hold) - float(wire) < floor or (corner == args.corners[0] and float(setup) < min(args.limits) + args.margin):
                critical.add(net)
    (work / "critical.txt").write_text("".join(name + "\n" for name in sorted(critical)))
    print(f"nets whose hold needs their wire: {len(critical)}")


# the check after layout

def check(args):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    taken = set(read_lines(args.removed))
    rows = [line for line in read_lines(args.removals) if line.split()[0] in taken]
    if len(rows) != len(taken):
        raise Fail(f"{args.removed} names buffers that {args.removals} does not list")
    (work / "removals.txt").write_text("".join(line + "\n" for line in rows))
    changes, removed = args.changes, str(work / "removals.txt")
    if args.broken:
        first = (args.modes[0], args.corners[0])
        (work / "none.txt").write_text("")
        finish({first: run_session(args, work, *first, "worst_path_run", {
            "RECOVERY_CHANGES": str(work / "none.txt"), "RECOVERY_WORST_PATH": str(work / "worst.txt")})})
        cells = sorted({tuple(line.split()) for line in read_lines(work / "worst.txt") if len(line.split()) == 2})
        if not cells:
            raise Fail("no cells on the worst path")
        (work / "changes.txt").write_text("".join(f"{name} {master} {master}\n" for name, master in cells))
        changes, removed = str(work / "changes.txt"), str(work / "none.txt")
        print(f"broken input: the {len(cells)} cells of the worst setup path named as resized")
    runs = {session: run_session(args, work, *session, f"{session[0]}_{session[1]}", {
        "RECOVERY_CHANGES": changes, "RECOVERY_REMOVALS": removed, "RECOVERY_APPLIED": "1",
        "RECOVERY_HOLD_FLOOR": str(args.hold_margin)}) for session in sessions}
    results = finish(runs)
    faults = 0
    cell_faults = 0
    for session, result in results.items():
        counts = re.search(r"changed cells: (\d+), setup under the limit: (\d+), hold under \S+ ns: (\d+)", result["text"])
        removal = re.search(r"removed buffers: (\d+), under the setup limit or the hold floor of \S+ ns: (\d+)", result["text"])
        if not counts or not removal:
            raise Fail(f"{result['log']}: unread counts")
        print(f"{session[0]} {session[1]}: {counts.group(1)} resized cells, {counts.group(2)} under the setup limit, "
              f"{counts.group(3)} under the hold margin; {removal.group(1)} joined nets, {removal.group(2)} under a limit")
        if not result["pass"]:
            faults += 1
            cell_faults += int(counts.group(2)) + int(counts.group(3)) + int(removal.group(2))

    # worst slack of every mode and corner against the start's sign-off run
    import json
    before = json.loads(Path(args.before).read_text())["figures"]
    after = json.loads(Path(args.after).read_text())["figures"]
    compared = 0
    for kind in ("setup", "hold"):
        for mode, corner in sessions:
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in before or key not in after:
                raise Fail(f"no figure {key} in a sign-off report")
            change = after[key] - before[key]
            compared += 1
            flag = "  worse than the tolerance" if change < -args.tolerance else \
                "  better by more than the tolerance" if change > args.tolerance else ""
            print(f"{key}: {before[key]:.4f} -> {after[key]:.4f} ns ({1e3 * change:+.1f} ps){flag}")
            if change < -args.tolerance:
                faults += 1
    if compared != 2 * len(sessions):
        raise Fail("not every mode and corner compared")
    if args.broken:
        if cell_faults:
            print(f"RECOVERY CHECK BROKEN PASS: the check failed the worst path's cells ({cell_faults} faults)")
            return 0
        print("RECOVERY CHECK BROKEN FAIL: the worst path's cells passed the check")
        return 1
    if faults:
        print(f"RECOVERY CHECK FAIL: {faults} faults")
        return 1
    print("RECOVERY CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("candidates")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--dont-use", nargs="*", default=[])
    command.add_argument("--clock-roots", nargs="+", required=True)
    command.add_argument("--reset-roots", nargs="+", required=True)
    command.add_argument("--keep", nargs="*", default=[])
    command.add_argument("--output", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--trees", required=True)

    command = commands.add_parser("estimate")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--removals", required=True)
    command.add_argument("--modules", required=True)
    command.add_argument("--power-before", required=True)
    command.add_argument("--power-after", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--cells", required=True)

    command = commands.add_parser("removals")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--screen", nargs="+", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--dropped")
    command.add_argument("--aclk-cells", required=True)
    command.add_argument("--repair-names", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--hold-floors", nargs="+", type=float, required=True)
    command.add_argument("--limit-clocks", nargs="+", required=True)
    command.add_argument("--limits", nargs="+", type=float, required=True)
    command.add_argument("--margin", type=float, required=True)
    command.add_argument("--area", type=float, required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("merge-spef")
    command.add_argument("--spef", required=True)
    command.add_argument("--removals", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("select")
    command.add_argument("--sta", required=True)
    command.add_argument("--script", required=True)
    command.add_argument("--work", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--parasitics", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--sdc", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--libs", nargs="+", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--candidates", required=True)
    command.add_argument("--blocked", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--repair-names", required=True)
    command.add_argument("--limit-clocks", nargs="+", required=True)
    command.add_argument("--limits", nargs="+", type=float, required=True)
    command.add_argument("--margin", type=float, required=True)
    command.add_argument("--guard", type=float, required=True)
    command.add_argument("--derate", type=float, required=True)
    command.add_argument("--hold-margin", type=float, required=True)
    command.add_argument("--hold-floors", nargs="+", type=float, required=True)
    command.add_argument("--hold-allowance", type=float, required=True)
    command.add_argument("--removal-area", type=float, required=True)
    command.add_argument("--rule-share", type=float, required=True)
    command.add_argument("--max-capacitance", type=float, required=True)
    command.add_argument("--max-transition", type=float, required=True)
    command.add_argument("--rounds", type=int, default=5)

    command = commands.add_parser("check")
    command.add_argument("--broken", action="store_true")
    for name in ("--sta", "--script", "--work", "--netlist", "--parasitics", "--changes", "--removals",
                 "--removed", "--before", "--after"):
        command.add_argument(name, required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--sdc", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--libs", nargs="+", required=True)
    command.add_argument("--limit-clocks", nargs="+", required=True)
    command.add_argument("--limits", nargs="+", type=float, required=True)
    command.add_argument("--derate", type=float, required=True)
    command.add_argument("--hold-margin", type=float, required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--max-capacitance", type=float, required=True)
    command.add_argument("--max-transition", type=float, required=True)

    args = parser.parse_args()
    if args.command in ("select", "check"):
        if args.command == "check":
            args.hold_floors = [args.hold_margin] * len(args.corners)
            args.hold_allowance = 0.0
            args.rule_share = None
        args.sdc = dict(zip(args.modes, args.sdc))
        args.libs = dict(zip(args.corners, args.libs))
    try:
        status = {"candidates": candidates, "estimate": estimate, "removals": removals,
                  "merge-spef": merge_spef, "select": select, "check": check}[args.command](args)
    except (Fail, OSError, ValueError, KeyError) as error:
        print(f"RECOVERY FAIL: {error}")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())

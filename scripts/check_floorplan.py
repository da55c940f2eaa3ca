#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

# Targets of the specification, by level.
TARGETS = {
    "tile": {
        "utilization_pct": 58.0,
        "utilization_floor_pct": 46.4,
        "routed_floor_pct": 57.5,
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4"],
        "supply_pin_layers": ["Metal5"],
        "unused_layers": ["TopMetal1", "TopMetal2"],
        "chains": 8,
        "chain_spread": 1,
    },
    "top": {
        "utilization_pct": 53.0,
        "utilization_floor_pct": 52.0,
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "supply_pin_layers": ["TopMetal1"],
        "unused_layers": ["TopMetal2"],
        "chains": 8,
        "channel_um": 40.0,
        "aspect": 1.6,
        "site_um": 0.48,
    },
}

# Pin sides: the tile's pins face the spine from its south edge (north row,
# R0); the top's interfaces have edges of their own. At the top, the west
# and east pins lie beside the spine, between the tile rows, and the north
# pins over the channels between the north tiles.
TOP_SIDES = [
    (r"afe_", "west"),
    (r"ser_", "east"),
    (r"s_axi_|clk$|aclk$|rst_n$|aresetn$|scan_", "north"),
]

# Orientations of the top's macros: tiles R0 in the north row and MX in the
# south row, mirrored east to west besides west of the die's middle (MY and
# R180), so that their feed pins face the middle; SRAMs R0 in the spine and
# R0 over MX in facing pairs, in the bay or, in the six-tile top, as the
# spine's two rows.
TILE_ORIENTATIONS = {
    ("north", False): "R0",
    ("north", True): "MY",
    ("south", False): "MX",
    ("south", True): "R180",
}
SRAM_ORIENTATIONS = ("R0", "MX")

# An unplaced design can pass no check; allow a little rounding above the
# target. The floor below it differs by level and stage: the tile's core is
# sized for its cells after the clock tree and repairs, which add up to a
# fifth to a placed tile (58 / 1.25), and the routed tile must be within
# the same half point below the target as above it. The top's own cells
# grow little after placement, so its floor is one point under the target.
UTILIZATION_ABOVE = 0.5

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
LATCH = re.compile(r"sg13g2_dl[a-z]*_")

# DEF's names of the orientations
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Fail(Exception):
    pass


def read_lef(paths):
    """Size and class of every macro in the LEF files, and the sites' sizes."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Fail(f"LEF {path}: {error.strerror}")
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size:
                masters[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1).split() if kind else ["CORE"],
                }
    if not masters or not sites:
        raise Fail("the LEF files define no macros or no sites")
    return masters, sites


def sections(text, name):
    """The statements of one DEF section, each ending in ';'."""
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f"DEF {path}: {error.strerror}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Fail(f"DEF {path}: no units or die area")
    scale = float(units.group(1))
    design = {
        "die": [int(v) / scale for v in die.groups()],
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "wire_layers": set(),
    }
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, site))
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
            "halo": [int(v) / scale for v in halo.groups()] if halo else None,
        }
    for statement in sections(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": [int(v) / scale for v in layer.groups()[1:]] if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    for statement in sections(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|\+\s+RECT|\+\s+POLYGON)\s+(\w+)", statement))
    for statement in sections(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    if not design["components"] or not design["rows"]:
        raise Fail(f"DEF {path}: no components or no rows")
    return design


def centre_of(pin):
    bx0, by0, bx1, by1 = pin["box"]
    return pin["x"] + (bx0 + bx1) / 2, pin["y"] + (by0 + by1) / 2


def edge_of(pin, die):
    """The die edge that a pin's shape touches."""
    x0, y0, x1, y1 = die
    centre_x, centre_y = centre_of(pin)
    gaps = {"west": centre_x - x0, "east": x1 - centre_x, "south": centre_y - y0, "north": y1 - centre_y}
    return min(gaps, key=gaps.get)


def check_settings(level, settings, target, faults):
    utilization = float(settings.get("CORE_UTILIZATION", "nan"))
    if utilization != target["utilization_pct"]:
        faults.append(f"setting CORE_UTILIZATION={settings.get('CORE_UTILIZATION')} is not the target {target['utilization_pct']:g}%")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER") + (("PIN_LAYER",) if level == "tile" else ()):
        if settings.get(key) not in target["signal_layers"]:
            faults.append(f"setting {key}={settings.get(key)} is not a signal layer of the {level} ({'-'.join(target['signal_layers'][::len(target['signal_layers']) - 1])})")


def core_box(design, sites):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + sites[r[3]][1] for r in rows))


def check_utilization(level, design, masters, sites, target, faults, figures):
    cells = 0.0
    sram = 0.0
    tiles = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Fail(f"no LEF for {component['master']} ({name})")
        area = master["width"] * master["height"]
        if master["class"][0] == "BLOCK":
            if component["master"].startswith("RM_"):
                sram += area
            else:
                tiles += area
        elif master["class"][-1] not in ("SPACER", "WELLTAP", "ANTENNACELL"):
            cells += area
    x0, y0, x1, y1 = design["die"]
    if level == "tile":
        core = sum(width * sites[site][1] for _, _, width, site in design["rows"])
        utilization = 100 * cells / core
    else:
        utilization = 100 * (cells + sram) / ((x1 - x0) * (y1 - y0) - tiles)
    figures["utilization_pct"] = round(utilization, 2)
    floor = target["utilization_floor_pct"]
    if design["wire_layers"] and "routed_floor_pct" in target:
        floor = target["routed_floor_pct"]
    if utilization > target["utilization_pct"] + UTILIZATION_ABOVE:
        faults.append(f"utilization {utilization:.1f}% is over the target {target['utilization_pct']:g}%")
    if utilization < floor:
        faults.append(f"utilization {utilization:.1f}% is under the target {target['utilization_pct']:g}% (floor {floor:g}%)")


def check_keepouts(design, masters, sites, faults):
    """Standard cells inside the rows, clear of every macro and its halo."""
    core = core_box(design, sites)
    blocks = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"][0] == "BLOCK" and component["x"] is not None:
            width, tall = master["width"], master["height"]
            if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
                width, tall = tall, width
            left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
            blocks.append((name, component["x"] - left, component["y"] - bottom,
                           component["x"] + width + right, component["y"] + tall + top))
    outside = 0
    inside = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"][0] == "BLOCK":
            continue
        if component["x"] is None:
            faults.append(f"cell {name} is not placed")
            continue
        box = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside += 1
        for block in blocks:
            if box[0] < block[3] and block[1] < box[2] and box[1] < block[4] and block[2] < box[3]:
                inside += 1
                break
    if outside:
        faults.append(f"{outside} cells lie outside the rows")
    if inside:
        faults.append(f"{inside} cells lie inside a macro or its keep-out")


def check_pins(level, design, target, faults, geometry):
    for name, pin in sorted(design["pins"].items()):
        if pin["layer"] is None or pin["x"] is None:
            faults.append(f"pin {name} has no placed shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in target["supply_pin_layers"]:
                faults.append(f"supply pin {name} is on {pin['layer']}, not {'/'.join(target['supply_pin_layers'])}")
            continue
        if pin["layer"] not in target["signal_layers"]:
            faults.append(f"pin {name} is on {pin['layer']}, above the signal layers")
        side = edge_of(pin, design["die"])
        if level == "tile":
            wanted = "south"
        else:
            wanted = next((edge for pattern, edge in TOP_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no interface")
        elif side != wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
        elif level == "top" and geometry:
            x, y = centre_of(pin)
            if wanted in ("west", "east"):
                bottom, top = geometry["spine"]
                if not bottom <= y <= top:
                    faults.append(f"pin {name} at y {y:.2f} um is not beside the spine ({bottom:.2f} to {top:.2f} um)")
            elif not any(left <= x <= right for left, right in geometry["channels"]):
                faults.append(f"pin {name} at x {x:.2f} um is over no channel between the north tiles")


def check_layers(design, target, faults):
    used = design["special_layers"] | design["wire_layers"]
    for layer in target["unused_layers"]:
        if layer in used:
            faults.append(f"{layer} carries wires, and it belongs to the chip or the top")
    above = set(design["wire_layers"]) - set(target["signal_layers"])
    if above:
        faults.append(f"signal wires on {', '.join(sorted(above))}")


def macro_boxes(design, masters):
    """Placed hard macros with their outlines, tiles and SRAMs apart."""
    boxes = []
    for name, component in sorted(design["components"].items()):
        master = masters[component["master"]]
        if master["class"][0] != "BLOCK" or component["x"] is None:
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append({
            "name": name,
            "kind": "sram" if component["master"].startswith("RM_") else "tile",
            "orient": component["orient"],
            "status": component["status"],
            "box": (component["x"], component["y"], component["x"] + width, component["y"] + height),
        })
    return boxes


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def overlaps(low, high, other_low, other_high):
    return low < other_high and other_low < high


def check_macros(level, design, masters, sites, target, faults, figures):
    """Top: tiles face the spine, SRAMs face their strip or their pair's channel, channels within the limit."""
    boxes = macro_boxes(design, masters)
    for block in boxes:
        if block["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {block['name']} is not fixed")
    if level != "top":
        return None

    # outline: the aspect to within a site, the width and every tile's
    # origin on the site grid, and each tile row on the row grid
    x0, y0, x1, y1 = design["die"]
    site, row_height = target["site_um"], sites[design["rows"][0][3]][1]
    figures["aspect"] = round((x1 - x0) / (y1 - y0), 4)
    if abs((x1 - x0) - target["aspect"] * (y1 - y0)) > site:
        faults.append(f"die of {x1 - x0:.2f} x {y1 - y0:.2f} um is {(x1 - x0) / (y1 - y0):.4f}:1, not {target['aspect']:g}:1 to within a site")
    if not on_grid(x1 - x0, site):
        faults.append(f"die width {x1 - x0:.3f} um is not a whole number of {site:g} um sites")
    for tile in (b for b in boxes if b["kind"] == "tile"):
        if not on_grid(tile["box"][0] - x0, site) or not on_grid(tile["box"][1] - y0, row_height):
            faults.append(f"tile {tile['name']} at ({tile['box'][0]:.3f}, {tile['box'][1]:.3f}) is off the site grid")

    middle = (y0 + y1) / 2
    centre = (x0 + x1) / 2
    rows = {"north": [], "south": []}
    for tile in (b for b in boxes if b["kind"] == "tile"):
        row = "north" if (tile["box"][1] + tile["box"][3]) / 2 > middle else "south"
        west = (tile["box"][0] + tile["box"][2]) / 2 < centre - site
        wanted = TILE_ORIENTATIONS[(row, west)]
        if tile["orient"] != wanted:
            faults.append(f"tile {tile['name']} in the {row} row is in {tile['orient']}, not {wanted}")
        rows[row].append(tile)
    if not rows["north"] or not rows["south"]:
        faults.append("the tiles do not form a north and a south row")
        return None
    spine = (max(t["box"][3] for t in rows["south"]), min(t["box"][1] for t in rows["north"]))
    if spine[0] >= spine[1]:
        faults.append("the tile rows overlap, and leave no spine")
        return None

    # SRAMs: R0 in the spine with pins to the strip below, and elsewhere,
    # or under an R0 row in the spine, pairs of R0 over MX with their pin
    # edges facing across a channel or strip
    srams = [b for b in boxes if b["kind"] == "sram"]
    for sram in srams:
        bx0, by0, bx1, by1 = sram["box"]
        if sram["orient"] not in SRAM_ORIENTATIONS:
            faults.append(f"SRAM {sram['name']} is in {sram['orient']}, not R0 or MX")
            continue
        if spine[0] <= (by0 + by1) / 2 <= spine[1] and sram["orient"] == "R0":
            continue
        if sram["orient"] == "MX":
            facing = [o for o in srams if o["orient"] == "R0" and o["box"][1] >= by1 and overlaps(bx0, bx1, o["box"][0], o["box"][2])]
            facing.sort(key=lambda o: o["box"][1])
            gap = (by1, facing[0]["box"][1]) if facing else None
        else:
            facing = [o for o in srams if o["orient"] == "MX" and o["box"][3] <= by0 and overlaps(bx0, bx1, o["box"][0], o["box"][2])]
            facing.sort(key=lambda o: -o["box"][3])
            gap = (facing[0]["box"][3], by0) if facing else None
        if not facing:
            faults.append(f"SRAM {sram['name']} ({sram['orient']}) has no SRAM facing its pins")
            continue
        between = [b["name"] for b in boxes if b is not sram and b is not facing[0]
                   and overlaps(bx0, bx1, b["box"][0], b["box"][2]) and overlaps(gap[0], gap[1], b["box"][1], b["box"][3])]
        if between:
            faults.append(f"SRAMs {sram['name']} and {facing[0]['name']} face each other across {between[0]}")

    # channels: neighbours in a tile row, unless the bay's SRAMs lie between
    widest = 0.0
    channels = []
    for row, tiles in rows.items():
        tiles.sort(key=lambda t: t["box"][0])
        for left, right in zip(tiles, tiles[1:]):
            gap = (left["box"][2], right["box"][0])
            low = min(left["box"][1], right["box"][1])
            high = max(left["box"][3], right["box"][3])
            if any(overlaps(gap[0], gap[1], s["box"][0], s["box"][2]) and overlaps(low, high, s["box"][1], s["box"][3])
                   for s in srams):
                continue
            widest = max(widest, gap[1] - gap[0])
            if gap[1] - gap[0] > target["channel_um"]:
                faults.append(f"channel between {left['name']} and {right['name']} is {gap[1] - gap[0]:.2f} um wide")
            if row == "north":
                channels.append(gap)
    figures["widest_channel_um"] = round(widest, 2)
    figures["spine_um"] = round(spine[1] - spine[0], 2)
    return {"spine": spine, "channels": channels}


def check_scan(design, masters, target, chains_wanted, faults, figures):
    """Trace each scan input to its scan output, through buffers, inverters, lockup latches and hardened blocks.

    A hardened block's chain i runs from its scan_in[i] to its scan_out[i],
    as its own check holds it. Chain i of a level with blocks must pass
    chain i of every block once.
    """
    flops = {n for n, c in design["components"].items() if re.match(r"sg13g2_s?df", c["master"])}
    plain = sorted(n for n in flops if not design["components"][n]["master"].startswith("sg13g2_sdf"))
    figures["flops"] = len(flops)
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if chains_wanted is None:
        return
    loads = {}
    drives = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
            drives.setdefault((instance, pin), []).append(net)

    def following(net):
        """The scan data pins, scan outputs and block scan inputs that a net reaches."""
        reached = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = design["components"].get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    reached.append(("port", pin))
                elif pin == "SCD" and instance in flops:
                    reached.append(("flop", instance))
                elif pin.startswith("scan_in") and masters.get(master, {}).get("class", [""])[0] == "BLOCK":
                    reached.append(("block", instance, pin))
                elif pin == "D" and LATCH.match(master):
                    reached.append(("latch", instance))
                elif PASS_THROUGH.match(master) and pin == "A":
                    frontier += drives.get((instance, "X"), []) + drives.get((instance, "Y"), [])
        return reached

    blocks = {n for n, c in design["components"].items()
              if masters[c["master"]]["class"][0] == "BLOCK" and not c["master"].startswith("RM_")}
    chains = 0
    lengths = []
    latches = []
    covered = set()
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        index = port[len("scan_in"):]
        length = 0
        passed = []
        lockups = 0
        while net is not None:
            reached = following(net)
            if len(reached) != 1:
                faults.append(f"the chain from {port} reaches {len(reached)} scan pins after {length} flops")
                break
            step = reached[0]
            if step[0] == "port":
                if step[1] != port.replace("scan_in", "scan_out"):
                    faults.append(f"the chain from {port} ends at {step[1]}")
                elif sorted(passed) != sorted(blocks):
                    faults.append(f"the chain from {port} passes {len(passed)} of the {len(blocks)} blocks once each")
                else:
                    chains += 1
                    lengths.append(length)
                    latches.append(lockups)
                break
            if step[0] == "block":
                if step[2] != f"scan_in{index}" or step[1] in passed:
                    faults.append(f"the chain from {port} enters {step[1]} at {step[2]}"
                                  + (" a second time" if step[1] in passed else ""))
                    break
                passed.append(step[1])
                net = next(iter(drives.get((step[1], step[2].replace("scan_in", "scan_out")), [])), None)
                continue
            if step[1] in covered:
                faults.append(f"scan element {step[1]} is on a chain twice")
                break
            covered.add(step[1])
            if step[0] == "latch":
                lockups += 1
            else:
                length += 1
            net = next(iter(drives.get((step[1], "Q"), [])), None)
    figures["chains"] = chains
    figures["chain_lengths"] = "/".join(str(length) for length in lengths)
    if blocks:
        figures["blocks_per_chain"] = len(blocks)
        figures["lockup_latches"] = "/".join(str(count) for count in latches)
    if chains != chains_wanted:
        faults.append(f"{chains} complete scan chains, not {chains_wanted}")
    if flops - covered:
        faults.append(f"{len(flops - covered)} scan flops are on no chain")
    spread = target.get("chain_spread")
    if spread is not None and lengths and max(lengths) - min(lengths) > spread:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {spread}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched: count them")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = dict(s.split("=", 1) for s in args.setting)
    faults = []
    figures = {}
    try:
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        check_settings(args.level, settings, target, faults)
        check_utilization(args.level, design, masters, sites, target, faults, figures)
        check_keepouts(design, masters, sites, faults)
        geometry = check_macros(args.level, design, masters, sites, target, faults, figures)
        check_pins(args.level, design, target, faults, geometry)
        check_layers(design, target, faults)
        check_scan(design, masters, target, target["chains"] if args.chains else None, faults, figures)
    except Fail as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    print(" ".join(f"{k}={v}" for k, v in figures.items()))
    for fault in faults:
        print(f"  {fault}")
    print(f"{'FAIL' if faults else 'PASS'} {args.level} floorplan: {len(faults)} faults in {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: length, order and data.

The chains file lists each chain's ports, length and flops in shift order.
The netlist is first traced from each scan input to its scan output, which
must pass the listed flops in the listed order. A four-state simulation with
cell models from Liberty then shifts random bits through every chain at once
and compares each scan output with its input, delayed by the chain's length.

A level with hardened blocks (the top) lists in its chains, between its own
flops, each lockup latch ("lockup NAME") and each block's chain that the
chain runs through ("block INSTANCE SCAN_IN SCAN_OUT"). The block's netlist
and chains file are given too: the block is traced on its own, and the
simulation shifts through both levels, so a chain's length is the level's
own flops and the lengths of the block chains that it passes.

The simulator command comes from the tool layer (tools/), as
SIMULATE_4STATE; the script adds the file list and the top.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Cells that pass a value on unchanged or inverted, and their pins.
PASS_THROUGH = {
    re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"): ("A", "X", False),
    re.compile(r"sg13g2_inv_\d+$"): ("A", "Y", True),
}
FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl\w+$")

# The kit's integrated clock gate: a latch, open while CLK is low, holds
# GATE or SCE, and GCLK is CLK gated by it. Liberty describes it by a state
# table, which the cell models generated from Liberty leave out.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# Extra shift cycles beyond twice the longest chain, and the shift period.
EXTRA_CYCLES = 16
PERIOD_NS = 40


class Fail(Exception):
    pass


def read_chains(path):
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Fail(f"chains file {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "input": words[2], "output": words[3],
                           "length": int(words[4]), "flops": [], "elements": []})
        elif not chains:
            raise Fail(f"chains file {path}: a flop before the first chain")
        elif words[0] == "lockup" and len(words) == 2:
            chains[-1]["elements"].append(("lockup", words[1].replace("\\", "")))
        elif words[0] == "block" and len(words) == 4:
            chains[-1]["elements"].append(("block", words[1].replace("\\", ""), words[2], words[3]))
        elif len(words) == 1:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
            chains[-1]["elements"].append(("flop", words[0].replace("\\", "")))
        else:
            raise Fail(f"chains file {path}: unread line '{line}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise Fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    if not chains:
        raise Fail(f"chains file {path}: no chains")
    return chains


def identifier(name):
    """A Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


def pin_nets(connections):
    """Pins and their nets; a bus pin's concatenation, most significant bit
    first, gives one pin a bit."""
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
        net = net.strip()
        if net.startswith("{") and net.endswith("}"):
            bits = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = net
    return pins


def read_netlist(path, blocks=()):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Fail(f"netlist {path}: {error.strerror}")
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Fail(f"netlist {path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        # Nets keep their text, and an escaped name its closing space.
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances[identifier(match.group(2))] = {"cell": match.group(1), "pins": pins,
                                                 "span": match.span(3)}
    for block in blocks:
        pattern = re.compile(rf"^\s*({re.escape(block)})\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            instances[identifier(match.group(2))] = {"cell": match.group(1), "pins": pin_nets(match.group(3)),
                                                     "span": match.span(3)}
    if not instances:
        raise Fail(f"netlist {path}: no cells")
    return {"top": module.group(1), "text": text, "body_start": module.start(3),
            "ports": ports, "instances": instances}


def net_key(net):
    """Nets as the netlist writes them, escapes and spaces removed."""
    return net.replace("\\", "").replace(" ", "")


def trace(netlist, chains):
    """Follow each scan input through the netlist to a scan output."""
    loads = {}
    for name, instance in netlist["instances"].items():
        for pin, net in instance["pins"].items():
            loads.setdefault(net_key(net), []).append((name, pin))
    faults = []
    seen = set()
    for chain in chains:
        net = net_key(chain["input"])
        order = []
        inverted = False
        while True:
            # Buffers and inverters are followed until the nets reached hold
            # exactly one scan data pin, lockup latch, block scan input or
            # the chain's scan output.
            frontier = [(net, inverted)]
            reached = []
            visited = set()
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current.startswith("scan_out"):
                    reached.append((("port", current), parity))
                for name, pin in loads.get(current, []):
                    instance = netlist["instances"][name]
                    cell = instance["cell"]
                    if pin == "SCD" and FLOP.match(cell):
                        reached.append((("flop", name), parity))
                    elif pin == "D" and LATCH.match(cell):
                        reached.append((("lockup", name), parity))
                    elif pin.startswith("scan_in[") and not cell.startswith("sg13g2_"):
                        reached.append((("block", name, pin, pin.replace("scan_in", "scan_out", 1)), parity))
                    for cells, (source, target, inverts) in PASS_THROUGH.items():
                        if cells.match(cell) and pin == source and target in instance["pins"]:
                            frontier.append((net_key(instance["pins"][target]), parity ^ inverts))
            if len(reached) != 1:
                faults.append(f"chain {chain['index']}: after {len(order)} elements the scan path reaches "
                              f"{len(reached)} scan data pins, latches, block inputs or outputs")
                break
            element, inverted = reached[0]
            if element[0] == "port":
                if element[1] != net_key(chain["output"]):
                    faults.append(f"chain {chain['index']} ends at {element[1]}, not {chain['output']}")
                break
            if element in seen:
                faults.append(f"chain {chain['index']}: {' '.join(element[1:])} is on a chain twice")
                break
            seen.add(element)
            order.append(element)
            pins = netlist["instances"][element[1]]["pins"]
            following = pins.get("Q" if element[0] != "block" else element[3])
            if following is None:
                faults.append(f"chain {chain['index']}: {' '.join(element[1:])} has no scan output connected")
                break
            net = net_key(following)
        chain["traced"] = order
        chain["inverted"] = inverted
        if order != chain["elements"] and not any(f.startswith(f"chain {chain['index']}") for f in faults):
            first = next((i for i, (a, b) in enumerate(zip(order, chain["elements"])) if a != b),
                         min(len(order), len(chain["elements"])))
            faults.append(f"chain {chain['index']}: traced {len(order)} elements, listed {len(chain['elements'])}; "
                          f"they differ from position {first}")
    flops = {("flop", name) for name, instance in netlist["instances"].items() if FLOP.match(instance["cell"])}
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flops are on no chain")
    return faults


def swap_links(netlist, chains, seed):
    """A copy of the netlist with two links of different chains swapped."""
    generator = random.Random(seed)
    first, second = generator.sample(range(len(chains)), 2)
    flop_a = generator.choice(chains[first]["flops"][1:-1])
    flop_b = generator.choice(chains[second]["flops"][1:-1])
    text = netlist["text"]
    base = netlist["body_start"]
    edits = []
    for name, other in ((flop_a, flop_b), (flop_b, flop_a)):
        start, end = netlist["instances"][name]["span"]
        pins = netlist["text"][base + start:base + end]
        link = f".SCD({netlist['instances'][other]['pins']['SCD']})"
        replaced, count = re.subn(r"\.SCD\([^()]*\)", lambda match: link, pins)
        if count != 1:
            raise Fail(f"no SCD pin on {name}")
        edits.append((base + start, base + end, replaced))
    for start, end, replaced in sorted(edits, reverse=True):
        text = text[:start] + replaced + text[end:]
    print(f"swapped the scan inputs of {flop_a} (chain {first}) and {flop_b} (chain {second})")
    return text


def cell_models(liberty, build):
    """Verilog models of the kit's cells, from their Liberty functions."""
    models = build / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise Fail(f"cell models from {liberty}: {result.stderr.strip()[-300:]}")
    text = models.read_text()
    if "module sg13g2_slgcp_1" in text:
        raise Fail("the Liberty models already hold the clock gate")
    models.write_text(text + CLOCK_GATE_MODEL)
    return models


def bench(netlist, chains, seed, build, clocks=("clk",), holds=(("scan_en", "1"),), resets=("rst_n",)):
    """A testbench that shifts random bits through every chain at once."""
    cycles = 2 * max(chain["shift_length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    data = build / "patterns.txt"
    data.write_text("\n".join("".join(str(p[cycle]) for p in reversed(patterns)) for cycle in range(cycles)) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(netlist["ports"].items()):
        declaration = "logic" if direction == "input" else "wire"
        start = " = 0" if direction == "input" else ""
        lines.append(f"  {declaration} {width + ' ' if width else ''}{name}{start};")
        connections.append(f".{name}({name})")
    count = len(chains)
    lengths = ", ".join(str(chain["shift_length"]) for chain in chains)
    inverted = ", ".join(str(int(chain.get("inverted", False))) for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        f"  logic [CHAINS-1:0] pattern [CYCLES];",
        f"  int errors = 0;",
        f"  int compared = 0;",
        f"  {netlist['top']} dut ({', '.join(connections)});",
        "",
        *[f"  always #{PERIOD_NS // 2} {clock} = ~{clock};" for clock in clocks],
        "",
        "  initial begin",
        f"    $readmemb(\"{data}\", pattern);",
        *[f"    {reset} = 0;" for reset in resets],
        *[f"    {name} = {value};" for name, value in holds],
        f"    repeat (2) @(negedge {clocks[0]});",
        *[f"    {reset} = 1;" for reset in resets],
        "    // Bit k enters at the edge after negedge k and is out at negedge k + length.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          compared++;",
        "          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin",
        "            errors++;",
        "            if (errors <= 10)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, shifted in %b\", chain, cycle,",
        "                       scan_out[chain], pattern[cycle - LENGTH[chain]][chain]);",
        "          end",
        "        end",
        "      end",
        "      scan_in = pattern[cycle];",
        "    end",
        "    if (errors == 0 && compared > 0)",
        "      $display(\"SCAN PASS %0d chains, %0d bits compared\", CHAINS, compared);",
        "    else",
        "      $error(\"SCAN FAIL %0d of %0d bits wrong\", errors, compared);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = build / "scan_shift_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True, help="the kit's Liberty, for the cell models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--command", default=os.environ.get("SIMULATE_4STATE"),
                        help="four-state simulator command before the file list (default: $SIMULATE_4STATE)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap-links", action="store_true",
                        help="simulate a copy with two links of different chains swapped, which must fail")
    parser.add_argument("--block-netlist", help="netlist of the hardened block that the chains pass")
    parser.add_argument("--block-chains", help="chains file of that block")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", help="clock port, all in phase (default: clk)")
    parser.add_argument("--hold", action="append", help="input held at a value while shifting, NAME=VALUE "
                        "(default: scan_en=1)")
    parser.add_argument("--reset", action="append", help="active-low reset, released before shifting "
                        "(default: rst_n)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if not args.command:
            raise Fail("no simulator command (--command or SIMULATE_4STATE)")
        if bool(args.block_netlist) != bool(args.block_chains):
            raise Fail("--block-netlist and --block-chains go together")
        chains = read_chains(args.chains)
        blocks = []
        faults = []
        block_lengths = {}
        if args.block_netlist:
            block = read_netlist(args.block_netlist)
            block_chains = read_chains(args.block_chains)
            faults += [f"{block['top']}: {fault}" for fault in trace(block, block_chains)]
            block_lengths = {chain["input"]: chain["length"] for chain in block_chains}
            blocks = [block["top"]]
        netlist = read_netlist(args.netlist, blocks)
        netlist_path = Path(args.netlist).resolve()
        if args.swap_links:
            netlist_path = build / "netlist_swapped.v"
            netlist_path.write_text(swap_links(netlist, chains, args.seed))
            netlist = read_netlist(netlist_path, blocks)
        for chain in chains:
            chain["shift_length"] = chain["length"]
            for element in chain["elements"]:
                if element[0] == "block":
                    if element[2] not in block_lengths:
                        raise Fail(f"chain {chain['index']} passes {element[1]}/{element[2]}, which no block chain starts at")
                    chain["shift_length"] += block_lengths[element[2]]
        faults += trace(netlist, chains)
        for fault in faults:
            print(f"  {fault}")
        models = cell_models(args.liberty, build)
        holds = [tuple(hold.split("=", 1)) for hold in (args.hold or ["scan_en=1"])]
        testbench = bench(netlist, chains, args.seed, build, args.clock or ["clk"], holds, args.reset or ["rst_n"])
    except Fail as error:
        print(f"SCAN FAIL: {error}")
        return 1

    file_list = build / "files.f"
    sources = [f"-v {models}"] + [f"-v {Path(model).resolve()}" for model in args.macro_model]
    if args.block_netlist:
        sources.append(str(Path(args.block_netlist).resolve()))
    file_list.write_text("\n".join(sources + [str(netlist_path), str(testbench)]) + "\n")
    command = shlex.split(args.command) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL: simulation did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    (build / "simulation.log").write_text(output)
    for line in output.splitlines():
        if line.startswith("chain "):
            print(f"  {line}")
    verdicts = [line for line in output.splitlines() if "SCAN PASS" in line or "SCAN FAIL" in line]
    passed = result.returncode == 0 and len(verdicts) == 1 and "SCAN PASS" in verdicts[0]
    lengths = " ".join(str(chain["shift_length"]) for chain in chains)
    if faults or not passed:
        print(f"SCAN FAIL: {len(faults)} faults in the trace; simulation: "
              f"{verdicts[-1].strip() if verdicts else f'no verdict, exit {result.returncode}'} (log {build / 'simulation.log'})")
        return 1
    print(f"SCAN PASS: {len(chains)} chains of {lengths} flops traced and shifted; {verdicts[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

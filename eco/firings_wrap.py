#!/usr/bin/env python3
"""Run the testbench's FIRINGS wrap on ECO 1's patched copy, or on a copy whose count stops at 65,535."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

COUNTER_FILE = "mbf_registers.sv"
COUNTER_STEP = "firings_q <= firings_q + 16'd1;"
COUNTER_STOPPED = "if (firings_q != 16'hFFFF) firings_q <= firings_q + 16'd1;"
MISMATCH = "firings since the core reset, expected"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", default=os.environ.get("SIMULATE_BENCH"),
                        help="simulator command before the file list (default: $SIMULATE_BENCH)")
    parser.add_argument("--source", default="build/eco/src", help="folder of the patched copy")
    parser.add_argument("--build", default="build/eco/firings_wrap")
    parser.add_argument("--stop-at-65535", action="store_true",
                        help="run on a copy of the RTL whose count stops at 65,535, which must fail")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    name = "FIRINGS WRAP BROKEN" if args.stop_at_65535 else "FIRINGS WRAP"

    if not args.command:
        print(f"{name} FAIL: no simulator command (--command or SIMULATE_BENCH)")
        return 1
    source = Path(args.source).resolve()
    bench = source / "tb" / "mbf_tb.sv"
    cases = source / "tests" / "cases"
    missing = [str(p) for p in KIT_MODELS + [bench, cases / "registers.hex"] if not p.exists()]
    if missing:
        print(f"{name} FAIL: missing inputs: {missing}")
        return 1

    build = Path(args.build).resolve()
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    # broken copy
    rtl = source / "rtl"
    if args.stop_at_65535:
        rtl = build / "rtl"
        shutil.copytree(source / "rtl", rtl)
        text = (rtl / COUNTER_FILE).read_text()
        if text.count(COUNTER_STEP) != 1:
            print(f"{name} FAIL: the count's step is not in {COUNTER_FILE} exactly once, so the copy can't be broken")
            return 1
        (rtl / COUNTER_FILE).write_text(text.replace(COUNTER_STEP, COUNTER_STOPPED))
        print(f"copy of the RTL in {rtl}, with the count stopping at 65,535: {COUNTER_STOPPED}")

    sources = sorted(rtl.glob("*.sv"))
    file_list = ["+define+FUNCTIONAL"]
    file_list += [str(p) for p in sources]
    file_list += [f"-v {p}" for p in KIT_MODELS]
    file_list.append(str(bench))
    (build / "files.f").write_text("\n".join(file_list) + "\n")

    # run
    command = shlex.split(args.command) + ["-f", "files.f", "--top", "mbf_tb", "+test=firings_wrap", f"+cases={cases}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{name} FAIL: simulation did not finish: {error}")
        return 1
    seconds = time.monotonic() - started
    output = result.stdout + result.stderr
    log = build / "run.log"
    log.write_text(output)

    lines = output.splitlines()
    summary = [line for line in lines if line.startswith("FIRINGS wrap:")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR cycle")]
    mismatches = [line for line in errors if "FIRINGS" in line and MISMATCH in line]
    for line in summary + errors[:8] + verdicts:
        print(line)
    if len(verdicts) != 1:
        print(f"{name} FAIL: the run ended without the bench's verdict, exit {result.returncode}, log {log}")
        return 1

    if args.stop_at_65535:
        if result.returncode == 0 or verdicts[0] == "BENCH PASS" or not mismatches:
            print(f"{name} FAIL: the copy whose count stops at 65,535 was not caught by the FIRINGS reads, "
                  f"exit {result.returncode}, log {log}")
            return 1
        print(f"{name} PASS: the copy whose count stops at 65,535 failed with {len(mismatches)} FIRINGS mismatches "
              f"in {seconds:.1f} s")
        return 0

    if result.returncode != 0 or verdicts[0] != "BENCH PASS" or not summary:
        print(f"{name} FAIL: exit {result.returncode}, log {log}")
        return 1
    print(f"{name} PASS: the count went from 65,535 to 0 and on in a run of {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state simulation from unknown: no control output of mbf_top is X or Z after reset.

The simulator command comes from the tool layer (tools/), for example
SIMULATE_4STATE="<simulator> <command> --seed 1"; the script adds the file
list and the top.
"""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--command", default=os.environ.get("SIMULATE_4STATE"),
                        help="four-state simulator command before the file list (default: $SIMULATE_4STATE)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL to check")
    parser.add_argument("--build", default=str(ROOT / "build" / "tb" / "xcheck"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not args.command:
        print("XCHECK FAIL: no simulator command (--command or SIMULATE_4STATE)")
        return 1
    sources = sorted(Path(args.rtl).resolve().glob("*.sv"))
    missing = [str(p) for p in KIT_MODELS if not p.is_file()]
    if not sources or missing:
        print(f"XCHECK FAIL: missing sources: {missing or args.rtl}")
        return 1

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    lines = ["+define+FUNCTIONAL"]
    lines += [str(p) for p in sources]
    lines += [f"-v {p}" for p in KIT_MODELS]
    lines.append(str(ROOT / "tb" / "mbf_xcheck_tb.sv"))
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(args.command) + ["-f", str(file_list), "--top", "mbf_xcheck_tb"]
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"XCHECK FAIL: simulation did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    (build / "xcheck.log").write_text(output)

    verdicts = [line for line in output.splitlines() if line.startswith("XCHECK ")]
    for line in output.splitlines():
        if line.startswith("unknown at"):
            print(line)
    if result.returncode != 0 or verdicts != ["XCHECK PASS"]:
        print(verdicts[-1] if verdicts else f"XCHECK FAIL: no verdict, exit {result.returncode}, log {build / 'xcheck.log'}")
        return 1
    print("XCHECK PASS: control outputs known after both resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Each assertion on the tiles' configuration ports fails on a copy of the RTL that breaks its rule.

The simulator command comes from the tool layer (tools/), as for the
four-state reset check. The unchanged RTL must pass the same bench runs.
"""

import argparse
import os
import shlex
import shutil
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

REGISTERS = "mbf_registers.sv"
SELECT_READ = "cfg_read[b] <= steer_read & (steer_beam == 4'(b));"
SELECT_WRITE = "cfg_write[b] <= write_done & is_steer & (steer_beam == 4'(b));"

# name: (file, original text, broken text, bench run, assertion message)
FAULTS = {
    "read_with_write": (REGISTERS, SELECT_READ,
                        "cfg_read[b] <= (steer_read | (write_done & is_steer)) & (steer_beam == 4'(b));",
                        "registers", "cfg_write and cfg_read high together"),
    "long_write": (REGISTERS, SELECT_WRITE,
                   "cfg_write[b] <= (write_done & is_steer & (steer_beam == 4'(b))) | (cfg_write[b] & ~pending_q);",
                   "registers", "cfg_write high for two cycles"),
    "long_read": (REGISTERS, SELECT_READ,
                  "cfg_read[b] <= (steer_read & (steer_beam == 4'(b))) | (cfg_read[b] & ~read_ready);",
                  "registers", "cfg_read high for two cycles"),
    "early_read": (REGISTERS, SELECT_READ,
                   "cfg_read[b] <= (steer_read | (steer_wait_q & ~cfg_read[b])) & (steer_beam == 4'(b));",
                   "registers", "cfg_read before the previous read's cfg_rvalid"),
    "write_in_firing": (REGISTERS, "((is_delay | is_steer) & firing_active)", "(is_delay & firing_active)",
                        "refusal", "cfg_write after the first cycle of an active firing"),
    "wrong_element": (REGISTERS, "cfg_addr <= element;", "cfg_addr <= element ^ 6'd1;",
                      "registers", "is not the access's element"),
    "wrong_data": (REGISTERS, "cfg_wdata <= data_q;", "cfg_wdata <= data_q ^ 27'd1;",
                   "registers", "is not the access's data"),
}


def simulate(command, rtl, folder, test, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    lines = ["+define+FUNCTIONAL"]
    lines += [str(p) for p in sorted(rtl.glob("*.sv"))]
    lines += [f"-v {p}" for p in KIT_MODELS]
    lines.append(str(ROOT / "tb" / "mbf_tb.sv"))
    file_list.write_text("\n".join(lines) + "\n")
    run = shlex.split(command) + ["-f", str(file_list), "--top", "mbf_tb", f"+test={test}"]
    try:
        result = subprocess.run(run, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--command", default=os.environ.get("SIMULATE_4STATE"),
                        help="simulator command before the file list (default: $SIMULATE_4STATE)")
    parser.add_argument("--build", default=str(ROOT / "build" / "tb" / "assertion_faults"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not args.command:
        print("ASSERTION FAULTS FAIL: no simulator command (--command or SIMULATE_4STATE)")
        return 1
    missing = [str(p) for p in KIT_MODELS if not p.is_file()]
    if missing:
        print(f"ASSERTION FAULTS FAIL: missing models: {missing}")
        return 1
    build = Path(args.build).resolve()
    shutil.rmtree(build, ignore_errors=True)

    failed = 0
    for test in sorted({fault[3] for fault in FAULTS.values()}):
        status, output = simulate(args.command, ROOT / "rtl", build / f"clean_{test}", test, args.timeout)
        passed = status == 0 and "BENCH PASS" in output
        print(f"clean RTL, +test={test}: {'passes' if passed else 'FAILS'}")
        failed += not passed

    for name, (source, original, broken, test, message) in FAULTS.items():
        rtl = build / name / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        text = (rtl / source).read_text()
        if text.count(original) != 1:
            print(f"{name}: the text to break is not in {source} exactly once")
            failed += 1
            continue
        (rtl / source).write_text(text.replace(original, broken))
        status, output = simulate(args.command, rtl, build / name, test, args.timeout)
        hits = [line for line in output.splitlines() if message in line]
        caught = status not in (0, None) and bool(hits)
        print(f"{name}, +test={test}: {'caught' if caught else 'NOT CAUGHT'}, {len(hits)} assertion messages")
        if hits:
            print(f"  {hits[0].strip()}")
        failed += not caught

    if failed:
        print(f"ASSERTION FAULTS FAIL: {failed} of {len(FAULTS) + 2} runs")
        return 1
    print(f"ASSERTION FAULTS PASS: {len(FAULTS)} of {len(FAULTS)} broken copies caught by their assertion")
    return 0


if __name__ == "__main__":
    sys.exit(main())

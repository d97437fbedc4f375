#!/usr/bin/env python3
"""Four-state reset check of a netlist or RTL in Icarus: no control output is unknown after reset."""
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAM = [f"{PDK}/sg13g2_sram/verilog/{name}.v" for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
    "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
CELLS = [f"{PDK}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{PDK}/sg13g2_stdcell/verilog/sg13g2_udp.v"]


def run(sources, workdir):
    os.makedirs(workdir, exist_ok=True)
    image = os.path.join(workdir, "xcheck.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "reset_xcheck_tb",
                       os.path.join(ROOT, "tb/reset_xcheck_tb.sv")] + sources + SRAM + CELLS
    built = subprocess.run(compile_command, capture_output=True, text=True, timeout=900)
    errors = [line for line in built.stderr.splitlines() if "error" in line.lower()]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]) or built.stderr[-2000:])
        print("XCHECK ERROR: the netlist did not compile")
        return 2
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=900)
    print(result.stdout.strip())
    lines = result.stdout.strip().splitlines()
    failed = any(line.startswith("XCHECK FAIL") for line in lines)
    if result.returncode != 0 or failed or "XCHECK PASS" not in lines:
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="gate-level netlist; default: the RTL of design.json")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build/xcheck"))
    arguments = parser.parse_args()
    if arguments.netlist:
        sources = [arguments.netlist]
    else:
        design = json.load(open(os.path.join(ROOT, "design.json")))
        sources = [os.path.join(ROOT, name) for name in design["files"]]
    status = run(sources, arguments.workdir)
    if arguments.expect_fail:
        if status == 1:
            print("XCHECK SELF-TEST PASS: the bad input was rejected")
            return 0
        print("XCHECK SELF-TEST FAIL: the bad input was not rejected")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())

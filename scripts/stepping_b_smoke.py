import argparse
import os
import re
import subprocess
import sys

FLAG_BITS = 0x0003_0000
GATE_MODEL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def only_flag_bits(message):
    """True when a bench failure is a STATUS read that differs in bits 16 and 17 alone."""
    if "bits 16 and 17 must read 0" in message:
        return True
    found = re.search(r"STATUS ([0-9a-f]{8}), expected ([0-9a-f]{8}) apart from bit (\d+)", message)
    if found:
        difference = (int(found.group(1), 16) ^ int(found.group(2), 16)) & ~(1 << int(found.group(3)))
        return difference != 0 and difference & ~FLAG_BITS == 0
    found = re.search(r"008 reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ([0-9a-f]{8})", message)
    if found:
        difference = (int(found.group(1), 16) ^ int(found.group(2), 16)) & int(found.group(3), 16)
        return difference != 0 and difference & ~FLAG_BITS == 0
    return False


def judge(log, flags):
    text = open(log, errors="replace").read()
    if re.search(r"^BENCH PASS", text, re.M):
        return "pass", ""
    found = re.search(r"^BENCH FAIL: (.*)$", text, re.M)
    if not found:
        return "unexpected", "no verdict in the log"
    if flags and only_flag_bits(found.group(1)):
        return "flags", found.group(1)
    return "unexpected", found.group(1)


def main():
    parser = argparse.ArgumentParser(description="Runs the stepping A bench on a patched copy of the RTL.")
    parser.add_argument("--src", required=True, help="patched copy holding rtl/ and tb/")
    parser.add_argument("--files", required=True, nargs="+", help="RTL files in compile order, then the models")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--tests", required=True, nargs="+")
    parser.add_argument("--flags", action="store_true",
                        help="the copy has the lock-loss flags, so a failure on STATUS bits 16 and 17 alone is expected")
    arguments = parser.parse_args()

    os.makedirs(arguments.workdir, exist_ok=True)
    gate = os.path.join(arguments.workdir, "sg13g2_slgcp_1.sv")
    with open(gate, "w") as handle:
        handle.write(GATE_MODEL)
    build_log = os.path.join(arguments.workdir, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
               "--x-assign", "unique", "-j", "2", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(arguments.workdir, "obj"), "--top-module", "quillback_dfe_tb", "-o", "bench",
               gate] + arguments.files + [os.path.join(arguments.src, "tb", "quillback_dfe_tb.sv")]
    with open(build_log, "w") as handle:
        if subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT):
            print(open(build_log).read()[-3000:])
            print("SMOKE FAIL: the bench did not build")
            return 1

    counts = {"pass": 0, "flags": 0, "unexpected": 0}
    for test in arguments.tests:
        log = os.path.join(arguments.workdir, test + ".log")
        with open(log, "w") as handle:
            subprocess.call([os.path.join(arguments.workdir, "obj", "bench"), "+verilator+seed+1", "+test=" + test],
                            stdout=handle, stderr=subprocess.STDOUT)
        verdict, message = judge(log, arguments.flags)
        counts[verdict] += 1
        note = {"pass": "pass", "flags": "fails on STATUS bits 16 and 17 only", "unexpected": "FAIL"}[verdict]
        print(f"{test}: {note}" + (f" ({message})" if message else ""))

    print(f"{counts['pass']} passed, {counts['flags']} stopped at the loss flags, {counts['unexpected']} failed otherwise")
    print("SMOKE PASS" if counts["unexpected"] == 0 else "SMOKE FAIL")
    return 0 if counts["unexpected"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

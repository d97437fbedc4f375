import argparse
import os
import re
import subprocess
import sys

GATE_MODEL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def run_bench(files, workdir, delay_ns):
    """Builds the bench with the wire model on the ready synchronizers and runs the short-pulse test."""
    os.makedirs(workdir, exist_ok=True)
    gate = os.path.join(workdir, "sg13g2_slgcp_1.sv")
    with open(gate, "w") as handle:
        handle.write(GATE_MODEL)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DREADY_WIRE_MODEL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(workdir, "obj"), "--top-module", "quillback_dfe_tb", "-o", "bench", gate] + files
    build_log = os.path.join(workdir, "build.log")
    with open(build_log, "w") as handle:
        if subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT):
            print(open(build_log).read()[-3000:])
            return None
    log = os.path.join(workdir, "dsp_pulse_short.log")
    with open(log, "w") as handle:
        subprocess.call([os.path.join(workdir, "obj", "bench"), "+verilator+seed+1", "+test=dsp_pulse_short",
                         f"+ready_wire_ns={delay_ns}"], stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    return open(log, errors="replace").read()


def main():
    parser = argparse.ArgumentParser(description="Short dsp_rst_n pulses against hclk with a wire delay on the "
                                                 "DSP_READY synchronizer inputs.")
    parser.add_argument("--files", required=True, nargs="+", help="RTL, models, the bench and the wire model")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--delay-ns", type=float, default=3.0)
    parser.add_argument("--expect-fail", help="text the failure must contain")
    arguments = parser.parse_args()

    text = run_bench(arguments.files, arguments.workdir, arguments.delay_ns)
    if text is None:
        print("RACE CHECK FAIL: the bench did not build")
        return 1
    for line in text.splitlines():
        if line.startswith("INFO dsp_pulse_short") or line.startswith("BENCH"):
            print(line)
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    failure = re.search(r"^BENCH FAIL: (.*)$", text, re.M)

    if arguments.expect_fail is not None:
        if failure and arguments.expect_fail in failure.group(1):
            print("RACE CHECK PASS: the bad case fails as expected")
            return 0
        print(f"RACE CHECK FAIL: the bad case did not fail with '{arguments.expect_fail}'")
        return 1
    # A pass counts only if the model changed the first stage at least once.
    corrections = re.search(r"synchronizer stage corrected (\d+) times", text)
    if passed and not failure:
        if corrections is None or int(corrections.group(1)) == 0:
            print("RACE CHECK FAIL: the wire model made no correction, so the delay was never applied")
            return 1
        print("RACE CHECK PASS")
        return 0
    print("RACE CHECK FAIL" + (f": {failure.group(1)}" if failure else ": no verdict in the log"))
    return 1


if __name__ == "__main__":
    sys.exit(main())

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from stepping_b_smoke import GATE_MODEL

RUN_SECONDS = 300
JOBS = 2


def build(arguments):
    os.makedirs(arguments.workdir, exist_ok=True)
    gate = os.path.join(arguments.workdir, "sg13g2_slgcp_1.sv")
    with open(gate, "w") as handle:
        handle.write(GATE_MODEL)

    # The bench compiles to one C++ function of several megabytes. At -O0 it builds in about a
    # minute at two threads, against eight at -O1, and the runs stay short either way.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(JOBS), "--output-split", "5000", "--output-split-cfuncs", "5000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", os.path.join(arguments.workdir, "obj"), "--top-module", "quillback_dfe_tb", "-o", "bench",
               gate] + arguments.files + [os.path.join(arguments.src, "tb", "quillback_dfe_tb.sv")]
    log = os.path.join(arguments.workdir, "build.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status:
        print(open(log, errors="replace").read()[-3000:])
    return status == 0


def run(arguments, test, period):
    log = os.path.join(arguments.workdir, test + ".log")
    command = [os.path.join(arguments.workdir, "obj", "bench"), "+verilator+seed+%d" % arguments.seed, "+test=" + test,
               "+period_ns=%g" % period]
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return test, "fail", "no end after %d s" % RUN_SECONDS, []
    text = open(log, errors="replace").read()
    figures = re.findall(r"^FIGURE .*$", text, re.M)
    failure = re.search(r"^BENCH FAIL: (.*)$", text, re.M)
    if failure:
        return test, "fail", failure.group(1), figures
    if status != 0 or re.search(r"%Error|Assertion failed", text):
        return test, "fail", "exit status %d or an error line, see %s" % (status, log), figures
    if not re.search(r"^BENCH PASS$", text, re.M):
        return test, "fail", "no BENCH PASS in " + log, figures
    return test, "pass", "", figures


def main():
    parser = argparse.ArgumentParser(description="Builds the stepping B bench on a copy of the RTL and runs its tests.")
    parser.add_argument("--src", required=True, help="copy holding rtl/ and the patched tb/")
    parser.add_argument("--files", required=True, nargs="+", help="RTL files in compile order, then the models")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--tests", required=True, nargs="+")
    parser.add_argument("--seed", type=int, default=1, help="seed of the unknown initial values, 1 or more")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="lines 'test: text'; each test must stop at a BENCH FAIL whose message holds its text")
    arguments = parser.parse_args()

    expected = {}
    if arguments.expect_fail:
        for line in open(arguments.expect_fail):
            if line.strip():
                test, text = line.split(":", 1)
                expected[test.strip()] = text.strip()
        missing = [test for test in arguments.tests if test not in expected]
        if missing:
            print("BENCH B FAIL: %s names no failure for %s" % (arguments.expect_fail, " ".join(missing)))
            return 1

    period = json.load(open("design_b.json"))["clocks"][0]["period_ns"]
    if not build(arguments):
        print("BENCH B FAIL: the bench did not build")
        return 1

    with ThreadPoolExecutor(JOBS) as pool:
        results = list(pool.map(lambda test: run(arguments, test, period), arguments.tests))

    passed = failed = 0
    for test, verdict, message, figures in results:
        for figure in figures:
            print("%s: %s" % (test, figure))
        if arguments.expect_fail:
            refused = verdict == "fail" and expected[test] in message
            if refused:
                print("%s: fails as it must (%s)" % (test, message))
            else:
                print("%s: FAIL, it must stop at a BENCH FAIL holding '%s' (%s)" % (test, expected[test], message or verdict))
            passed += refused
            failed += not refused
        else:
            print("%s: %s" % (test, "pass" if verdict == "pass" else "FAIL (%s)" % message))
            passed += verdict == "pass"
            failed += verdict != "pass"
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

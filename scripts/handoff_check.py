#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_SCRIPT = os.path.join(ROOT, "flow", "scripts", "handoff_check.tcl")
DESIGN = "quillback_dfe"
WRAPPER_TOP = "handoff_check_top"
SESSION_TIMEOUT = 1800

FIGURE = re.compile(r"^figure (\S+) (setup|hold|late|early) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+)$")
MISSING = re.compile(r"^missing (\S+) (\S+) (\S+): (.*)$")
MODULE = re.compile(r"^module\s+(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def write_wrapper(netlist, path):
    ports = []
    with open(netlist) as handle:
        header = True
        for line in handle:
            if header:
                if MODULE.match(line):
                    header = False
                continue
            match = PORT.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and line.strip():
                break
    if not ports:
        raise ValueError(f"no port declarations at the top of {netlist}")
    with open(path, "w") as out:
        out.write(f"module {WRAPPER_TOP} ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f" {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        out.write(f" {DESIGN} block ({connections});\n")
        out.write("endmodule\n")
    return len(ports)


def session(side, context, corner, libs, arcs, views, model, workdir, wrapper):
    slews = os.path.join(views, "work", f"input_slews_{corner}.tcl")
    if context == "model" and not os.path.exists(slews):
        raise ValueError(f"no input slews {slews} from make handoff")
    env = dict(os.environ, DESIGN_NAME=DESIGN, HANDOFF_SIDE=side, HANDOFF_CONTEXT=context, HANDOFF_SLEWS=slews,
               HANDOFF_CORNER=corner, HANDOFF_LIB_FILES=libs,
               HANDOFF_SDC=os.path.join(views, f"{DESIGN}.func.sdc"), HANDOFF_ARCS=" ".join(arcs),
               HANDOFF_NETLIST=os.path.join(views, f"{DESIGN}.v"),
               HANDOFF_SPEF=os.path.join(views, f"{DESIGN}_{corner}.spef"),
               HANDOFF_MODEL=model, HANDOFF_WRAPPER=wrapper, HANDOFF_WRAPPER_TOP=WRAPPER_TOP)
    log = os.path.join(workdir, f"{side}_{context}_{corner}.log")
    with open(log, "w") as out:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", CHECK_SCRIPT],
                             env=env, stdout=out, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    text = open(log).read()
    if run.returncode != 0 or re.search(r"^Error", text, re.M):
        raise RuntimeError(f"the {side} session at {corner} failed (exit {run.returncode}), log {log}")
    warning = re.search(r"^Warning.*$", text, re.M)
    if warning:
        raise RuntimeError(f"the {side} session at {corner} warned, log {log}: {warning.group(0)}")
    figures = {}
    missing = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1, 2, 3)] = (float(match.group(4)), float(match.group(5)))
            continue
        match = MISSING.match(line)
        if match:
            missing[match.group(1, 2, 3)] = match.group(4)
    return figures, missing


def run(arguments):
    os.makedirs(arguments.workdir, exist_ok=True)
    libs = {}
    for item in arguments.libs:
        corner, _, files = item.partition("=")
        libs[corner] = files
    arcs = arguments.arcs.split()
    if not arcs:
        raise ValueError("no arcs to compare")
    wrapper = os.path.join(arguments.workdir, f"{WRAPPER_TOP}.v")
    write_wrapper(os.path.join(arguments.views, f"{DESIGN}.v"), wrapper)

    failed = 0
    compared = 0
    print(f"hand-off check of {arguments.views}: a difference fails above {arguments.tolerance_ps:g} ps "
          f"or {100 * arguments.tolerance_share:g}% of the flat path's delay, whichever is larger")
    for pair in arguments.corners:
        corner, _, model_corner = pair.partition(":")
        model_corner = model_corner or corner
        if corner not in libs:
            raise ValueError(f"no libraries given for the {corner} corner")
        model = os.path.join(arguments.views, f"{DESIGN}_{model_corner}.lib")
        if not os.path.exists(model):
            raise ValueError(f"no model {model}")
        flat, flat_missing = session("flat", arguments.context, corner, libs[corner], arcs, arguments.views, model,
                                     arguments.workdir, wrapper)
        abstract, model_missing = session("model", arguments.context, corner, libs[corner], arcs, arguments.views,
                                          model, arguments.workdir, wrapper)
        print("")
        print(f"{model_corner} model against the flat netlist at {corner}, {arguments.context} context")
        print(f"  {'port':<14} {'arc':<6} {'clock':<8} {'flat_ns':>8} {'model_ns':>9} {'diff_ps':>8} {'limit_ps':>9}")
        for arc in arcs:
            port, kind, clock = arc.split(":")
            key = (port, kind, clock)
            compared += 1
            if key not in flat or key not in abstract:
                reason = flat_missing.get(key) or model_missing.get(key) or "no figure"
                side = "flat netlist" if key not in flat else "model"
                print(f"FAIL {port} {kind} {clock} missing from the {side}: {reason}")
                failed += 1
                continue
            (flat_value, flat_delay), (model_value, _) = flat[key], abstract[key]
            difference = model_value - flat_value
            limit = max(arguments.tolerance_ps / 1000.0, arguments.tolerance_share * abs(flat_delay))
            verdict = "pass" if abs(difference) <= limit else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"{verdict} {port:<14} {kind:<6} {clock:<8} {flat_value:8.3f} {model_value:9.3f} "
                  f"{1000 * difference:8.1f} {1000 * limit:9.1f}")
    print("")
    if failed:
        print(f"HANDOFF CHECK FAIL {failed} of {compared} arcs")
        return 1
    print(f"HANDOFF CHECK PASS {compared} arcs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Port arcs of the hand-off Liberty models against flat timing.")
    parser.add_argument("--views", required=True, help="folder written by make handoff")
    parser.add_argument("--corners", nargs="+", required=True,
                        help="CORNER, or CORNER:MODEL to compare another corner's model with that corner")
    parser.add_argument("--libs", nargs="+", required=True, metavar="CORNER=FILES",
                        help="the Liberty files of a corner, separated by spaces")
    parser.add_argument("--arcs", required=True, help="PORT:KIND:CLOCK items, KIND one of setup hold late early")
    parser.add_argument("--context", choices=("model", "driven"), default="model",
                        help="inputs at the transitions the models were written with, or driven by the driving "
                             "cells of the constraints")
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--tolerance-share", type=float, default=0.05)
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "handoff_check"))
    parser.add_argument("--expect-fail", metavar="EXPECTED",
                        help="pass only if the check fails and every line of this file, a regular expression, "
                             "matches a whole report line")
    arguments = parser.parse_args()

    if not arguments.expect_fail:
        try:
            return run(arguments)
        except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"HANDOFF CHECK FAIL: {error}")
            return 2

    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        try:
            status = run(arguments)
        except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"HANDOFF CHECK FAIL: {error}")
            status = 2
    print(report.getvalue(), end="")
    lines = [line.strip() for line in report.getvalue().splitlines()]
    missing = [pattern for pattern in (line.strip() for line in open(arguments.expect_fail)) if pattern
               and not any(re.fullmatch(pattern, line) for line in lines)]
    if status != 1 or missing:
        print(f"HANDOFF CHECK SELF-TEST FAIL: exit {status}, {len(missing)} expected lines missing")
        for pattern in missing:
            print(f"    missing: {pattern}")
        return 1
    print("HANDOFF CHECK SELF-TEST PASS: the bad input was rejected for the expected reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())

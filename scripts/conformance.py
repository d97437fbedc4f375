#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DUMP_SCRIPT = os.path.join(ROOT, "flow", "scripts", "layout_dump.tcl")

TOLERANCE = 0.01
UTILIZATION_BAND = 0.02
ASPECT_BAND = 0.02
CAPTURE_REACH = 150.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NORTH = ("ctx0", "ctx1", "ibuf")
SOUTH = ("ctx2", "ctx3", "ofifo")
ORIENT = {
    (0, "north"): "R0", (0, "south"): "MX",
    (1, "north"): "MY", (1, "south"): "R180",
}
WEST_PORTS = re.compile(r"^(h[a-z]+|clk_dsp|dsp_rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")


def dump(odb, settings, directory, label):
    out = os.path.join(directory, f"conformance_{label}.json")
    env = dict(os.environ, STAGE_IN=odb, DUMP_OUT=out, FP_MACRO_HALO=settings["FP_MACRO_HALO"])
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", DUMP_SCRIPT],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"layout dump of {odb} failed")
    with open(out) as handle:
        return json.load(handle)


class Verdicts:
    def __init__(self):
        self.failed = 0

    def judge(self, rule, problems, note=""):
        if problems:
            self.failed += 1
            print(f"FAIL {rule}")
            for problem in problems[:40]:
                print(f"     {problem}")
            if len(problems) > 40:
                print(f"     ... {len(problems) - 40} more")
        else:
            print(f"pass {rule}" + (f"  ({note})" if note else ""))


def role_of(name):
    found = re.search(r"u_lane([01])[./]u_(ibuf|ofifo|ctx[0-3])[./]u_mem$", name)
    return (int(found.group(1)), found.group(2)) if found else None


def check_utilization(layout, settings, verdicts):
    left, bottom, right, top = layout["core"]
    core = (right - left) * (top - bottom)
    used = layout["cells"]["scan_area"] + layout["cells"]["macro_area"]
    target = float(settings["FP_UTILIZATION"])
    utilization = used / core
    problems = []
    if abs(utilization - target) > UTILIZATION_BAND:
        problems.append(f"utilization {100 * utilization:.2f}% is outside {100 * target:.0f}% +/- {100 * UTILIZATION_BAND:.0f}")
    verdicts.judge("utilization", problems, f"{100 * utilization:.2f}% with scan flop areas")

    ratio = (right - left) / (top - bottom)
    aspect = float(settings["FP_ASPECT"])
    problems = []
    if abs(ratio / aspect - 1) > ASPECT_BAND:
        problems.append(f"core is {right - left:.2f} x {top - bottom:.2f} um, {ratio:.3f}:1 against {aspect:.0f}:1")
    verdicts.judge("aspect", problems, f"{ratio:.3f}:1")


def check_macros(layout, settings, verdicts):
    core_left, core_bottom, core_right, core_top = layout["core"]
    die_left, _, die_right, _ = layout["die"]
    middle = (die_left + die_right) / 2
    channel = float(settings["FP_MACRO_CHANNEL"])
    boxes = {}
    problems = []
    for macro in layout["macros"]:
        role = role_of(macro["name"])
        if role is None:
            problems.append(f"{macro['name']} is not a lane memory")
            continue
        boxes[role] = macro
        left, bottom, right, top = macro["box"]
        if left < core_left - TOLERANCE or bottom < core_bottom - TOLERANCE \
                or right > core_right + TOLERANCE or top > core_top + TOLERANCE:
            problems.append(f"{macro['name']} lies outside the core")
        band = "north" if role[1] in NORTH else "south"
        if macro["orient"] != ORIENT[(role[0], band)]:
            problems.append(f"{macro['name']} is {macro['orient']}, the {band} band of lane {role[0]} wants {ORIENT[(role[0], band)]}")
        if macro["status"] not in ("FIRM", "LOCKED"):
            problems.append(f"{macro['name']} is not fixed ({macro['status']})")
        half_ok = right <= middle + TOLERANCE if role[0] == 0 else left >= middle - TOLERANCE
        if not half_ok:
            problems.append(f"{macro['name']} is not in lane {role[0]}'s half")
    missing = [f"lane{lane}.{name}" for lane in (0, 1) for name in NORTH + SOUTH if (lane, name) not in boxes]
    problems += [f"{name} is missing" for name in missing]
    verdicts.judge("macros inside the core, in their lane's half, fixed, oriented with pins to the logic", problems)
    if missing:
        return None

    problems = []
    for lane in (0, 1):
        box = {name: boxes[(lane, name)]["box"] for name in NORTH + SOUTH}
        for name in ("ctx0", "ctx1"):
            if abs(box[name][3] - core_top) > TOLERANCE:
                problems.append(f"lane {lane} {name} is not flush with the core's north edge")
        for name in ("ctx2", "ctx3"):
            if abs(box[name][1] - core_bottom) > TOLERANCE:
                problems.append(f"lane {lane} {name} is not flush with the core's south edge")
        for first, second in (("ctx0", "ctx1"), ("ctx2", "ctx3")):
            gap = max(box[second][0] - box[first][2], box[first][0] - box[second][2])
            if abs(gap - channel) > TOLERANCE:
                problems.append(f"lane {lane} {first} and {second} are {gap:.2f} um apart, not {channel:g}")
        for inner, pair, sign in (("ibuf", ("ctx0", "ctx1"), -1), ("ofifo", ("ctx2", "ctx3"), 1)):
            if sign < 0:
                gap = box[pair[0]][1] - box[inner][3]
            else:
                gap = box[inner][1] - box[pair[0]][3]
            if abs(gap - channel) > TOLERANCE:
                problems.append(f"lane {lane} {inner} is {gap:.2f} um from its bank pair, not {channel:g}")
            under = any(box[inner][0] >= box[bank][0] - TOLERANCE and box[inner][2] <= box[bank][2] + TOLERANCE
                        for bank in pair)
            if not under:
                problems.append(f"lane {lane} {inner} does not sit within one bank's width")
    for name in NORTH + SOUTH:
        left, bottom, right, top = boxes[(0, name)]["box"]
        mirrored = [2 * middle - right, bottom, 2 * middle - left, top]
        other = boxes[(1, name)]["box"]
        if any(abs(a - b) > TOLERANCE for a, b in zip(mirrored, other)):
            problems.append(f"lane 1 {name} is not lane 0's mirror image about x = {middle:.3f}")
    verdicts.judge(f"macro rows: outer banks flush, {channel:g} um channels, lane 1 mirrored", problems)

    # Before legalization cells still overlap the halos, so only the rows are judged then.
    intruders = [entry for entry in layout["halo_intruders"]
                 if not (settings.get("LEGALIZED") == "0" and entry["what"].startswith("cell "))]
    problems = [f"{entry['what']} within the halo of {entry['macro']}" for entry in intruders]
    judged = "rows and cells" if settings.get("LEGALIZED") != "0" else "rows"
    verdicts.judge(f"halos of {settings['FP_MACRO_HALO']} um clear of {judged}", problems)
    return {key: value["box"] for key, value in boxes.items()}


def check_pins(layout, boxes, verdicts):
    die_left, die_bottom, die_right, die_top = layout["die"]
    problems = []
    for pin in layout["pins"]:
        name = pin["name"]
        if name in ("VDD", "VSS"):
            continue
        if pin["box"] is None:
            problems.append(f"{name} is not placed")
            continue
        left, bottom, right, top = pin["box"]
        stream = re.match(r"^(in|out|err)([01])_", name)
        if stream:
            lane = int(stream.group(2))
            north = stream.group(1) == "in"
            edge = top if north else bottom
            if abs(edge - (die_top if north else die_bottom)) > TOLERANCE:
                problems.append(f"{name} is not on the {'north' if north else 'south'} edge")
                continue
            if boxes:
                first, second = ("ctx0", "ctx1") if north else ("ctx2", "ctx3")
                a, b = boxes[(lane, first)], boxes[(lane, second)]
                gap = (min(a[2], b[2]), max(a[0], b[0]))
                if left < gap[0] - TOLERANCE or right > gap[1] + TOLERANCE:
                    problems.append(f"{name} at x {left:.2f} is not over lane {lane}'s gap {gap[0]:.2f}..{gap[1]:.2f}")
        elif WEST_PORTS.match(name):
            if abs(left - die_left) > TOLERANCE:
                problems.append(f"{name} is not on the west edge")
        else:
            problems.append(f"{name} belongs to no edge")
    verdicts.judge("pin sides (streams over their lane's bank gap, the rest west)", problems)


def check_layers(layout, settings, verdicts):
    layers = layout["layers"]
    problems = []
    allowed = settings.get("SIGNAL_LAYERS", "Metal1-Metal5")
    if allowed != "Metal1-Metal5":
        problems.append(f"flow setting SIGNAL_LAYERS is {allowed}")
    if layers["route_max"] and layers["route_max"] != "Metal5":
        problems.append(f"the database's top routing layer is {layers['route_max']}")
    if layers["route_min"] and layers["route_min"] not in SIGNAL_LAYERS:
        problems.append(f"the database's bottom routing layer is {layers['route_min']}")
    for name in layers["signal"]:
        if name not in SIGNAL_LAYERS:
            problems.append(f"signal wires on {name}")
    for pin in layout["pins"]:
        if pin["layer"] and pin["name"] not in ("VDD", "VSS") and pin["layer"] not in SIGNAL_LAYERS:
            problems.append(f"pin {pin['name']} on {pin['layer']}")
    if "TopMetal2" in layers["special"]:
        problems.append("supply wires on TopMetal2")
    for pin in layout["pins"]:
        if pin["layer"] == "TopMetal2":
            problems.append(f"pin {pin['name']} on TopMetal2")
    verdicts.judge("signals on Metal1 to Metal5, nothing on TopMetal2", problems,
                   f"supply layers {', '.join(sorted(layers['special']))}")


def check_captures(layout, verdicts):
    problems = []
    worst = 0.0
    for entry in layout["captures"]:
        where = f"{entry['macro']}/{entry['pin']}"
        if entry["logic"]:
            problems.append(f"{where} reaches logic before its capture flop: {', '.join(entry['logic'][:3])}")
        if not entry["flops"]:
            problems.append(f"{where} has no capture flop")
        x, y = entry["at"]
        for flop in entry["flops"]:
            distance = abs(flop["at"][0] - x) + abs(flop["at"][1] - y)
            worst = max(worst, distance)
            if distance > CAPTURE_REACH:
                problems.append(f"{where} capture {flop['name']} is {distance:.1f} um away")
    verdicts.judge(f"read capture flops direct and within {CAPTURE_REACH:g} um of DOUT", problems,
                   f"{len(layout['captures'])} pins, farthest {worst:.1f} um")


def check_macro_drivers(layout, verdicts):
    problems = []
    for entry in layout["macro_drivers"]:
        if not entry["reset_tied"]:
            problems.append(f"{entry['name']} ({entry['master']}) has RESET_B on {entry['reset_net'] or 'nothing'}")
    verdicts.judge("registers behind SRAM inputs have RESET_B tied high", problems,
                   f"{len(layout['macro_drivers'])} registers")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan conformance of the placed block.")
    parser.add_argument("--floorplan", help="database after the floorplan stage")
    parser.add_argument("--placed", help="database after detailed placement")
    parser.add_argument("--dump", help="a JSON file with floorplan and placed sections, in place of the databases")
    parser.add_argument("--dump-dir", default=tempfile.gettempdir(), help="where the database dumps are written")
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings as NAME=VALUE")
    args = parser.parse_args()

    settings = {"FP_UTILIZATION": "0.52", "FP_ASPECT": "4", "FP_MACRO_HALO": "10", "FP_MACRO_CHANNEL": "40"}
    for item in args.settings:
        name, _, value = item.partition("=")
        settings[name] = value

    if args.dump:
        with open(args.dump) as handle:
            both = json.load(handle)
        floorplan, placed = both["floorplan"], both["placed"]
    elif args.floorplan and args.placed:
        floorplan = dump(args.floorplan, settings, args.dump_dir, "floorplan")
        placed = dump(args.placed, settings, args.dump_dir, "placed")
    else:
        parser.error("give --floorplan and --placed, or --dump")

    verdicts = Verdicts()
    check_utilization(floorplan, settings, verdicts)
    boxes = check_macros(placed, settings, verdicts)
    check_pins(placed, boxes, verdicts)
    check_layers(placed, settings, verdicts)
    check_captures(placed, verdicts)
    check_macro_drivers(placed, verdicts)
    if verdicts.failed:
        print(f"conformance: {verdicts.failed} rules failed")
        return 1
    print("conformance: every rule passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

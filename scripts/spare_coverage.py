#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DUMP_SCRIPT = os.path.join(ROOT, "flow", "scripts", "spare_dump.tcl")

AREA_SHARE = 0.03
ECO_GATES = 16
KINDS = {
    "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand",
    "sg13g2_nor2_1": "nor",
    "sg13g2_xor2_1": "xor",
    "sg13g2_mux2_1": "mux",
    "sg13g2_sdfrbpq_1": "flop",
}
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
TIED = ("tiehi", "tielo", "supply")
FLOP_TIED_PINS = ("D", "RESET_B")
CLOCKS = ("clk_dsp", "hclk")
CLUSTER = re.compile(r"^spare_c\d+_")
ECO_GROUP = re.compile(r"^spare_eco([01])_")


def plain(name):
    return name.replace("\\", "")


def dump(odb, directory):
    out = os.path.join(directory, "spare_dump.json")
    env = dict(os.environ, STAGE_IN=odb, DUMP_OUT=out)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", DUMP_SCRIPT],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"spare dump of {odb} failed")
    with open(out) as handle:
        return json.load(handle)


class Verdicts:
    def __init__(self):
        self.failed = 0

    def judge(self, rule, problems, note="", details=()):
        if problems:
            self.failed += 1
            print(f"FAIL {rule}" + (f"  ({note})" if note else ""))
            for problem in problems[:40]:
                print(f"     {problem}")
            if len(problems) > 40:
                print(f"     ... {len(problems) - 40} more")
        else:
            print(f"pass {rule}" + (f"  ({note})" if note else ""))
        for line in details:
            print(f"     {line}")


# NEAREST SPARE
# Spares go in square buckets one reach wide, so a cell finds every spare within reach in its own bucket
# and the eight round it. Cells with nothing in reach are measured against every spare of the kind.
def nearest(cell_x, cell_y, spare_x, spare_y, reach):
    if not len(spare_x):
        return np.full(len(cell_x), np.inf)
    left = min(cell_x.min(), spare_x.min())
    bottom = min(cell_y.min(), spare_y.min())
    spare_col = ((spare_x - left) // reach).astype(int) + 1
    spare_row = ((spare_y - bottom) // reach).astype(int) + 1
    cell_col = ((cell_x - left) // reach).astype(int) + 1
    cell_row = ((cell_y - bottom) // reach).astype(int) + 1
    columns = max(cell_col.max(), spare_col.max()) + 2
    rows = max(cell_row.max(), spare_row.max()) + 2

    buckets = {}
    for index, key in enumerate(zip(spare_col, spare_row)):
        buckets.setdefault(key, []).append(index)
    depth = max(len(members) for members in buckets.values())
    grid = np.full((columns, rows, depth), -1, dtype=int)
    for (col, row), members in buckets.items():
        grid[col, row, :len(members)] = members

    candidates = np.concatenate([grid[cell_col + dx, cell_row + dy] for dx in (-1, 0, 1) for dy in (-1, 0, 1)],
                                axis=1)
    valid = candidates >= 0
    picked = np.where(valid, candidates, 0)
    distance = np.hypot(spare_x[picked] - cell_x[:, None], spare_y[picked] - cell_y[:, None])
    distance = np.where(valid, distance, np.inf).min(axis=1)

    far = np.nonzero(distance > reach)[0]
    for start in range(0, len(far), 2000):
        chunk = far[start:start + 2000]
        full = np.hypot(spare_x[None, :] - cell_x[chunk, None], spare_y[None, :] - cell_y[chunk, None])
        distance[chunk] = full.min(axis=1)
    return distance


# RULES

def check_placed(layout, verdicts):
    problems = [f"{plain(name)} is not placed" for name in layout["unplaced"]]
    verdicts.judge("placed: every standard cell has a location", problems,
                   f"{len(layout['cells']['name'])} cells and {len(layout['spares'])} spare cells placed")


def check_area(layout, verdicts):
    areas = layout["areas"]
    base = sum(entry["area"] for name, entry in areas.items() if name not in ("spare", "physical"))
    spare = sum(cell["area"] for cell in layout["spares"] if cell["master"] in KINDS)
    every = sum(cell["area"] for cell in layout["spares"])
    share = spare / base if base else 0.0
    problems = []
    if share < AREA_SHARE:
        problems.append(f"spare cells take {100 * share:.2f}% of the standard-cell area, below {100 * AREA_SHARE:g}%")
    details = [
        "The spare area counts the six spare kinds, clusters and change (a) groups alike. The standard-cell",
        "area counts every other standard cell except fill, decap, antenna and tap cells. Spare ties count in",
        f"neither. With them the spares take {every:.0f} um2, {100 * every / max(base, 1e-9):.2f}%.",
    ]
    verdicts.judge(f"area: spare cells at least {100 * AREA_SHARE:g}% of the standard-cell area", problems,
                   f"{spare:.0f} um2 over {base:.0f} um2, {100 * share:.2f}%", details)


# A spare is free while its inputs (a flop's D and RESET_B) are all tied.
def is_free(cell):
    kind = KINDS.get(cell["master"])
    return all(source in TIED for pin, source in cell["inputs"].items()
               if kind != "flop" or pin in FLOP_TIED_PINS)


def check_reach(layout, reach, verdicts, free_only=False):
    cells = layout["cells"]
    cell_x = np.array(cells["x"], dtype=float)
    cell_y = np.array(cells["y"], dtype=float)
    problems = []
    figures = ["kind  spares  worst_um  cell"]
    for kind in dict.fromkeys(KINDS.values()):
        spares = [cell for cell in layout["spares"]
                  if KINDS.get(cell["master"]) == kind and CLUSTER.match(cell["name"])
                  and (not free_only or is_free(cell))]
        spare_x = np.array([cell["at"][0] for cell in spares], dtype=float)
        spare_y = np.array([cell["at"][1] for cell in spares], dtype=float)
        if not len(cell_x):
            problems.append("no placed cells to measure")
            break
        if not spares:
            problems.append(f"no spare {kind} in the clusters")
            figures.append(f"{kind:5} {0:6d} {'-':>9}")
            continue
        distance = nearest(cell_x, cell_y, spare_x, spare_y, reach)
        worst = int(np.argmax(distance))
        beyond = int(np.count_nonzero(distance > reach))
        name = plain(cells["name"][worst])
        figures.append(f"{kind:5} {len(spares):6d} {distance[worst]:9.1f}  {name}")
        if beyond:
            problems.append(f"{beyond} cells are farther than {reach:g} um from a spare {kind}, "
                            f"the worst {name} at {distance[worst]:.1f} um")
    verdicts.judge(f"reach: every cell within {reach:g} um of a {'free ' if free_only else ''}spare of each kind",
                   problems, "cluster spares only, centre to centre", figures)


def flops_of(layout):
    return [cell for cell in layout["spares"] if KINDS.get(cell["master"]) == "flop"]


def centroid(cells, pattern, classes):
    chosen = [index for index, name in enumerate(cells["name"])
              if pattern.match(plain(name)) and classes[cells["class"][index]] == "scan_flop"]
    if not chosen:
        return None, []
    x = sum(cells["x"][index] for index in chosen) / len(chosen)
    y = sum(cells["y"][index] for index in chosen) / len(chosen)
    return (x, y), chosen


def check_clocks(layout, settings, verdicts):
    flops = flops_of(layout)
    needed = int(settings["SPARE_HCLK_FLOPS"])
    problems = []
    counts = {clock: 0 for clock in CLOCKS}
    for flop in flops:
        clock = flop["clock"]
        if clock["root"] in CLOCKS:
            counts[clock["root"]] += 1
        elif clock["root"]:
            problems.append(f"{flop['name']} is clocked from port {clock['root']}")
        else:
            problems.append(f"{flop['name']} is on no clock tree: {clock['stop']}")
    if not flops:
        problems.append("no spare flops")
    if counts["hclk"] < needed:
        problems.append(f"{counts['hclk']} spare flops on hclk, fewer than {needed}")
    depths = {}
    for flop in flops:
        if flop["clock"]["root"] in CLOCKS:
            depths.setdefault(flop["clock"]["root"], []).append(flop["clock"]["depth"])
    levels = ", ".join(f"{clock} {min(values)} to {max(values)}" for clock, values in sorted(depths.items()))
    details = []
    ahb, members = centroid(layout["cells"], re.compile(rf"^{settings['SPARE_HCLK_CELLS']}[./]"), layout["classes"])
    if ahb:
        for flop in flops:
            if flop["clock"]["root"] == "hclk":
                distance = math.hypot(flop["at"][0] - ahb[0], flop["at"][1] - ahb[1])
                details.append(f"{flop['name']} on hclk, {distance:.1f} um from the centre of the "
                               f"{len(members)} {settings['SPARE_HCLK_CELLS']} flops")
    verdicts.judge(f"clocks: spare flops on the clk_dsp or hclk tree, at least {needed} on hclk", problems,
                   f"clk_dsp {counts['clk_dsp']}, hclk {counts['hclk']}, "
                   f"cells from port to flop: {levels or 'none'}", details)


def check_chains(layout, settings, verdicts):
    chains = {chain["index"]: chain for chain in layout["chains"]}
    hclk_chain = int(settings["SCAN_DSP_CHAINS"])
    problems = []
    members = {}
    for index, chain in sorted(chains.items()):
        if chain["problem"] or not chain["end"]:
            problems.append(f"chain {index} from scan_in[{index}] {chain['problem'] or 'has no end'}")
        elif chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} from scan_in[{index}] ends at {chain['end']}")
    for flop in flops_of(layout):
        name = flop["name"]
        source = flop["scan_in"]
        if source["kind"] == "flop" and source["name"] == name:
            problems.append(f"{name} shifts in its own output")
        elif source["kind"] == "port" and not source["name"].startswith("scan_in["):
            problems.append(f"{name} takes scan data from port {source['name']}")
        elif source["kind"] not in ("flop", "port"):
            problems.append(f"{name} takes scan data from {source['name'] or 'nothing'}")
        sinks = [sink for sink in flop["scan_out"]
                 if (sink["kind"] == "flop" and sink["name"] != name)
                 or (sink["kind"] == "port" and sink["name"].startswith("scan_out["))]
        if not sinks:
            problems.append(f"{name} feeds no other scan flop and no scan output")
        enable = flop["scan_enable"]
        if enable["kind"] != "port" or enable["name"] != "scan_en":
            problems.append(f"{name} has its scan enable from {enable['name'] or 'nothing'}")
        if flop["chain"] is None:
            problems.append(f"{name} is in no chain that starts at a scan input")
            continue
        index, position = flop["chain"]
        members.setdefault(index, []).append(position)
        on_hclk = flop["clock"]["root"] == "hclk"
        if on_hclk != (index == hclk_chain):
            problems.append(f"{name} on {flop['clock']['root'] or 'no clock'} sits in chain {index}")
    total = sum(len(positions) for positions in members.values())
    counts = " ".join(f"{index}:{len(members[index])}" for index in sorted(members))
    verdicts.judge("chains: spare flops stitched between scan flops or scan ports, one clock per chain", problems,
                   f"{total} of {len(flops_of(layout))} spare flops in {len(members)} chains",
                   [f"spare flops by chain {counts}"])


def check_tied(layout, verdicts):
    problems = []
    pins = 0
    used = []
    for cell in layout["spares"]:
        kind = KINDS.get(cell["master"])
        if kind is None:
            if cell["master"] not in TIES:
                problems.append(f"{cell['name']} is a {cell['master']}, not one of the spare kinds")
            continue
        if cell["loads"] and kind != "flop":
            used.append(cell["name"])
        for pin, source in cell["inputs"].items():
            if kind == "flop" and pin not in FLOP_TIED_PINS:
                continue
            pins += 1
            if source == "open":
                problems.append(f"{cell['name']}/{pin} is open")
            elif source not in TIED:
                problems.append(f"{cell['name']}/{pin} is held by {plain(source)}")
    note = f"{pins} inputs"
    if used:
        note += f", {len(used)} spare gates drive loads"
    verdicts.judge("tied: spare gate inputs and spare flop D and RESET_B on a tie cell or supply", problems, note)


def check_eco(layout, settings, verdicts):
    cells = layout["cells"]
    reach = float(settings["SPARE_REACH"])
    problems = []
    details = []
    for lane in (0, 1):
        pattern = re.compile(rf"^u_lane{lane}[./]u_loop_filter[./]{settings['SPARE_ECO_REGISTER']}")
        middle, register = centroid(cells, pattern, layout["classes"])
        if not register:
            problems.append(f"lane {lane} has no proportional timing register")
            continue
        bits_x = np.array([cells["x"][index] for index in register])
        bits_y = np.array([cells["y"][index] for index in register])
        counted = {"xor": 0, "nand": 0}
        farthest = 0.0
        spread = 0.0
        for cell in layout["spares"]:
            group = ECO_GROUP.match(cell["name"])
            kind = KINDS.get(cell["master"])
            if not group or int(group.group(1)) != lane or kind not in counted:
                continue
            x, y = cell["at"]
            distance = float(np.hypot(bits_x - x, bits_y - y).min())
            spread = max(spread, math.hypot(x - middle[0], y - middle[1]))
            if distance <= reach:
                counted[kind] += 1
                farthest = max(farthest, distance)
        for kind, count in counted.items():
            if count < ECO_GATES:
                problems.append(f"lane {lane} has {count} spare {kind} gates within {reach:g} um of its PT register,"
                                f" fewer than {ECO_GATES}")
        details.append(f"lane {lane}: {len(register)} PT bits centred at ({middle[0]:.1f}, {middle[1]:.1f}),"
                       f" {counted['xor']} xor and {counted['nand']} nand within reach, farthest {farthest:.1f} um"
                       f" from a bit and {spread:.1f} um from the centre")
    verdicts.judge(f"eco: each lane's change (a) group holds {ECO_GATES} xor2 and {ECO_GATES} nand2 within "
                   f"{reach:g} um of a bit of its PT register", problems, details=details)


def main():
    parser = argparse.ArgumentParser(description="Spare cell coverage of a placed or routed block.")
    parser.add_argument("--odb", help="database to judge")
    parser.add_argument("--dump", help="a JSON dump written by spare_dump.tcl, in place of the database")
    parser.add_argument("--dump-dir", default=tempfile.gettempdir(), help="where the database dump is written")
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings as NAME=VALUE")
    parser.add_argument("--free", action="store_true",
                        help="after a metal-only change: reach counts the spares left free, and the rules on ties and "
                             "the change (a) groups, which the change has used, are not judged")
    args = parser.parse_args()

    settings = {"SPARE_REACH": "50", "SPARE_HCLK_FLOPS": "4", "SPARE_HCLK_CELLS": "u_regs",
                "SPARE_ECO_REGISTER": r"pt\[", "SCAN_DSP_CHAINS": "15"}
    for item in args.settings:
        name, _, value = item.partition("=")
        settings[name] = value

    if args.dump:
        with open(args.dump) as handle:
            layout = json.load(handle)
    elif args.odb:
        layout = dump(args.odb, args.dump_dir)
    else:
        parser.error("give --odb or --dump")

    print(f"spare coverage of {layout['database']}")
    verdicts = Verdicts()
    check_placed(layout, verdicts)
    check_area(layout, verdicts)
    check_reach(layout, float(settings["SPARE_REACH"]), verdicts, args.free)
    check_clocks(layout, settings, verdicts)
    check_chains(layout, settings, verdicts)
    if args.free:
        free = {}
        for cell in layout["spares"]:
            kind = KINDS.get(cell["master"])
            if kind:
                taken = not is_free(cell)
                free.setdefault(kind, [0, 0])[taken] += 1
        print("note: tied and eco not judged, since a metal-only change took spares")
        print("     " + ", ".join(f"{kind} {counts[0]} free {counts[1]} taken" for kind, counts in free.items()))
    else:
        check_tied(layout, verdicts)
        check_eco(layout, settings, verdicts)
    if verdicts.failed:
        print(f"SPARE COVERAGE FAIL: {verdicts.failed} rules failed")
        return 1
    print("SPARE COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

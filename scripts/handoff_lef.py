#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Pins on the north and south edges are upright Metal2, those on the west and east edges Metal3.
EDGE_LAYERS = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
EDGE_TOLERANCE = 1e-6

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
MODULE = re.compile(r"^module\s+(\w+)\s*\(")


def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        header = True
        for line in handle:
            if header:
                header = not MODULE.match(line)
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and line.strip():
                break
    if not ports:
        raise ValueError(f"no port declarations at the top of {path}")
    return ports


def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("the LEF has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if rect:
                shapes.append((layer, tuple(float(value) for value in rect.groups())))
        pins[match.group(1)] = {"use": use.group(1) if use else None,
                                "direction": direction.group(1) if direction else None, "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layers = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, layers, obstruction


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = []
    if abs(x1) < EDGE_TOLERANCE:
        edges.append("west")
    if abs(x2 - width) < EDGE_TOLERANCE:
        edges.append("east")
    if abs(y1) < EDGE_TOLERANCE:
        edges.append("south")
    if abs(y2 - height) < EDGE_TOLERANCE:
        edges.append("north")
    return edges


# The die less every supply strap grown by the layer's spacing, as rectangles.
def cut_out(width, height, straps, spacing):
    grown = [(max(0.0, x1 - spacing), max(0.0, y1 - spacing), min(width, x2 + spacing), min(height, y2 + spacing))
             for x1, y1, x2, y2 in straps]
    edges = sorted({0.0, width} | {value for box in grown for value in (box[0], box[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((y1, y2) for x1, y1, x2, y2 in grown if x1 <= left and x2 >= right)
        free = []
        bottom = 0.0
        for y1, y2 in covered:
            if y1 > bottom:
                free.append((bottom, y1))
            bottom = max(bottom, y2)
        if bottom < height:
            free.append((bottom, height))
        columns.append((left, right, free))
    rects = []
    open_rects = {}
    for left, right, free in columns:
        still_open = {}
        for low, high in free:
            index = open_rects.get((low, high))
            if index is not None and rects[index][2] == left:
                rects[index] = (rects[index][0], low, right, high)
            else:
                index = len(rects)
                rects.append((left, low, right, high))
            still_open[(low, high)] = index
        open_rects = still_open
    return [rect for rect in rects if rect[2] - rect[0] > EDGE_TOLERANCE and rect[3] - rect[1] > EDGE_TOLERANCE]


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of the block: supply cut-outs and pin checks.")
    parser.add_argument("abstract", help="LEF written by write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("netlist", help="final netlist, for the port list")
    parser.add_argument("tech_lef", help="technology LEF, for the spacing of the supply layer")
    parser.add_argument("out", help="LEF to write")
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    (width, height), pins, obstruction_layers, obstruction = parse_lef(text)
    ports = netlist_ports(arguments.netlist)
    tech = open(arguments.tech_lef).read()
    layer_block = re.search(rf"^LAYER {SUPPLY_LAYER}\n(.*?)^END {SUPPLY_LAYER}", tech, re.M | re.S)
    spacing = float(re.search(r"^\s*SPACING\s+(\S+)\s*;", layer_block.group(1), re.M).group(1))

    problems = []

    # SUPPLY PINS
    straps = []
    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if pin is None:
            problems.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            problems.append(f"{net} is USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{net} has shapes on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
        rects = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        straps += rects
        print(f"{net}: USE {pin['use']}, {len(rects)} {SUPPLY_LAYER} straps")

    # SIGNAL PINS
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signals)):
        problems.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(signals) - set(ports)):
        problems.append(f"pin {name} is not a port of the netlist")
    counts = {}
    for name, pin in sorted(signals.items()):
        expected = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(ports.get(name))
        if expected and pin["direction"] != expected:
            problems.append(f"pin {name} is {pin['direction']}, the netlist port {expected}")
        if pin["use"] != "SIGNAL":
            problems.append(f"pin {name} is USE {pin['use']}")
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        edges = edge_of(rect, width, height)
        if len(edges) != 1:
            problems.append(f"pin {name} on {layer} touches {len(edges)} edges")
            continue
        if layer != EDGE_LAYERS[edges[0]]:
            problems.append(f"pin {name} on the {edges[0]} edge is on {layer}, not {EDGE_LAYERS[edges[0]]}")
        counts[(edges[0], layer)] = counts.get((edges[0], layer), 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print(f"{edge} edge: {count} signal pins on {layer}")

    # OBSTRUCTIONS
    allowed = SIGNAL_LAYERS + [SUPPLY_LAYER]
    for layer in obstruction_layers:
        if layer not in allowed:
            problems.append(f"the block has shapes on {layer}, which is left to the top level")
    for layer in SIGNAL_LAYERS:
        if layer not in obstruction_layers:
            problems.append(f"write_abstract_lef gave no obstruction on {layer}")
    holes = cut_out(width, height, straps, spacing)
    lines = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:g} {height:g} ;"]
    lines.append(f"    LAYER {SUPPLY_LAYER} ;")
    lines += [f"      RECT {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in holes]
    lines.append("  END")
    print(f"obstructions: {', '.join(SIGNAL_LAYERS)} over the whole {width:g} x {height:g} um block; "
          f"{SUPPLY_LAYER} in {len(holes)} rectangles, {spacing:g} um clear of the supply straps")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"HANDOFF LEF FAIL {len(problems)} problems")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
    print(f"HANDOFF LEF PASS {len(signals)} signal pins, {len(straps)} supply straps, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

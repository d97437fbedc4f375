#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# The kit's layer table lists the process layers bottom up, so every layer number named ahead of the
# first Metal1 entry is a front-end layer. Every datatype of those numbers is compared.
def front_end_layers(properties):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = (entry.findtext("name") or "").split(".")[0]
        if name == "Metal1":
            return names
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            names.setdefault(int(source.group(1)), name)
    return {}


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FRONT-END XOR FAIL: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
        top = layout.top_cell()
    except RuntimeError as error:
        sys.exit(f"FRONT-END XOR FAIL: cannot read {path}: {error}")
    if top is None:
        sys.exit(f"FRONT-END XOR FAIL: {path} has no top cell")
    return layout, top


def layer_table(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()

    # LAYER TABLE
    try:
        names = front_end_layers(arguments.layer_properties)
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FRONT-END XOR FAIL: cannot read the layer table: {error}")
    if not names:
        sys.exit(f"FRONT-END XOR FAIL: {arguments.layer_properties} names no layer below Metal1")
    print("front-end layers: " + ", ".join(f"{name} {number}" for number, name in names.items()))

    # LAYOUTS
    layout_a, top_a = read(arguments.gds_a)
    layout_b, top_b = read(arguments.gds_b)
    if layout_a.dbu != layout_b.dbu:
        sys.exit(f"FRONT-END XOR FAIL: database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    layers_a = layer_table(layout_a)
    layers_b = layer_table(layout_b)
    compared = sorted(key for key in layers_a.keys() | layers_b.keys() if key[0] in names)
    skipped = sorted(key for key in layers_a.keys() | layers_b.keys() if key[0] not in names)
    print(f"read {arguments.gds_a} ({top_a.name}) and {arguments.gds_b} ({top_b.name}) in {time.time() - start:.0f} s")
    print("not compared: " + " ".join(f"{layer}/{datatype}" for layer, datatype in skipped))
    if not compared:
        sys.exit("FRONT-END XOR FAIL: neither file has a front-end layer")

    # XOR
    # Deep regions keep the cell hierarchy where both files share it and flatten where it differs,
    # so the die takes about a minute where flat regions took nine minutes. Polygons are kept whole, so the
    # counts are shapes rather than the pieces the store would otherwise cut them into.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    store.max_vertex_count = 0
    store.max_area_ratio = 0
    differing = []
    print(f"{'layer':<20} {'shapes A':>10} {'shapes B':>10} {'differing':>10}")
    for layer, datatype in compared:
        label = f"{names[layer]} {layer}/{datatype}"
        regions = []
        for layers, top in ((layers_a, top_a), (layers_b, top_b)):
            index = layers.get((layer, datatype))
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        count = (regions[0] ^ regions[1]).count()
        note = ""
        if (layer, datatype) not in layers_a or (layer, datatype) not in layers_b:
            note = " only in " + ("A" if (layer, datatype) in layers_a else "B")
        print(f"{label:<20} {regions[0].count():>10} {regions[1].count():>10} {count:>10}{note}", flush=True)
        if count or note:
            differing.append(label)

    # VERDICT
    elapsed = time.time() - start
    if differing:
        print(f"FRONT-END XOR FAIL: {len(differing)} of {len(compared)} layers differ ({', '.join(differing)}) in {elapsed:.0f} s")
        sys.exit(1)
    print(f"FRONT-END XOR PASS: {len(compared)} layers identical in {elapsed:.0f} s")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw a placed DEF as a PNG (macros, spares, cells named under each lane, the other cells), or a GDS with the kit's layer colours."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

GROUPS = (
    ("macro", 0x707070),
    ("spare", 0xd02020),
    ("lane0", 0x3070c0),
    ("lane1", 0x30a050),
    ("other", 0xe0a020),
)


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        current = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
    return sizes


def group_of(instance, master, blocks):
    if master in blocks:
        return "macro"
    if instance.startswith("spare"):
        return "spare"
    if instance.startswith("u_lane0"):
        return "lane0"
    if instance.startswith("u_lane1"):
        return "lane1"
    return "other"


def draw_gds(gds, png, layer_properties, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, False)
    view.load_layer_props(layer_properties)
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    view.save_image(png, width, max(200, int(width * box.height() / box.width()) + 16))
    print(f"wrote {png} from {gds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF, or a GDS with --layer-properties")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layer-properties", help="KLayout layer properties, for a GDS")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()
    if arguments.layer_properties:
        draw_gds(arguments.def_file, arguments.png, arguments.layer_properties, arguments.width)
        return

    sizes = macro_sizes(arguments.lef)
    blocks = {name for name, (width, height) in sizes.items() if width > 50 and height > 20}
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(GROUPS, start=1)}
    outline = layout.layer(100, 0)
    edge = (die[2] - die[0]) / 800
    for box in (db.DBox(die[0], die[1], die[2], die[1] + edge), db.DBox(die[0], die[3] - edge, die[2], die[3]),
                db.DBox(die[0], die[1], die[0] + edge, die[3]), db.DBox(die[2] - edge, die[1], die[2], die[3])):
        top.shapes(outline).insert(box)
    counts = dict.fromkeys(layers, 0)
    for instance, master, x, y, orientation in pattern.findall(components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        group = group_of(instance.replace("\\", ""), master, blocks)
        left, bottom = int(x) / units, int(y) / units
        top.shapes(layers[group]).insert(db.DBox(left, bottom, left + width, bottom + height))
        counts[group] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for name, color in GROUPS + (("outline", 0x000000),):
        properties = lay.LayerPropertiesNode()
        source_layer = layers.get(name, outline)
        info = layout.get_info(source_layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = max(200, int(arguments.width * (die[3] - die[1]) / (die[2] - die[0])) + 16)
    view.save_image(arguments.png, arguments.width, height)
    print(f"wrote {arguments.png}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()

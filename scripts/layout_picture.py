#!/usr/bin/env python3
"""Draw a placed DEF as a PNG (macros, spares, cells named under each lane, the other cells), or a GDS with the kit's
layer colours, faded under the floorplan of its DEF when --def is given."""
import argparse
import collections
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

# FLOORPLAN
UNITS = (
    ("datapath", r"u_lane\d\.u_datapath\.", 0x3f7fff),
    ("loop filter", r"u_lane\d\.u_loop_filter\.", 0x00b0b0),
    ("engine", r"u_lane\d\.u_engine\.", 0xd000d0),
    ("input", r"u_lane\d\.u_input\.", 0x20c020),
    ("output", r"u_lane\d\.u_output\.", 0xff7f00),
    ("scheduler", r"u_lane\d\.u_scheduler\.", 0xff3070),
    ("memory ports", r"u_lane\d\.u_(ibuf|ofifo|ctx\d)\.", 0x8b8b00),
    ("registers", r"u_regs\.", 0xffc000),
    ("bridges", r"u_bridge\d", 0x8b4513),
)
SPARE = 0xd00000
MACRO = 0x606060
ROWS = 0x202020
GRID_BOTTOM = "Metal5"
BIN = 40.0  # um
BIN_CELLS = 3
LABEL = 34.0  # um, about 10 px at 1200 px
SPARE_SIZE = 5.0  # um
FADE = 235
TINT = 2
HOLLOW = 1


def lef_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        current = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file, sizes):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = db.DBox(*[int(value) / units for value in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()])
    rows = []
    for site, x, y, count, step in re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text):
        left, bottom = int(x) / units, int(y) / units
        rows.append(db.DBox(left, bottom, left + int(count) * int(step) / units, bottom + sizes[site][1]))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    placements = []
    for instance, master, x, y, orientation in pattern.findall(components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        placements.append((instance.replace("\\", ""), master, db.DBox(left, bottom, left + width, bottom + height)))
    return die, rows, placements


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


def new_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    return view


def add_layer(view, cellview, layout, layer, color, pattern=0):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


def draw_gds(gds, png, layer_properties, width):
    view = new_view()
    view.load_layout(gds, False)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    view.save_image(png, width, max(200, int(width * box.height() / box.width()) + 16))
    print(f"wrote {png} from {gds}")


def text(layout, string, x, y, height, centre=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / 0.7)  # capitals are 0.7 font units tall
    box = region.bbox()
    if centre:
        return region.moved(int(x / layout.dbu) - box.center().x, int(y / layout.dbu) - box.center().y)
    return region.moved(int(x / layout.dbu), int(y / layout.dbu))


def draw_floorplan(gds, png, layer_properties, width, die, rows, placements, blocks):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def shapes(name):
        layers.setdefault(name, layout.layer(1000 + len(layers), 0))
        return top.shapes(layers[name])

    # ROWS AND UNITS
    # Most gates lose their names in synthesis, so each bin takes the unit with the most named cells in it.
    row_area = db.Region([box.to_itype(layout.dbu) for box in rows]).merged()
    shapes("rows").insert(row_area)
    shapes("rows").insert(die)
    votes = collections.defaultdict(collections.Counter)
    spares = collections.defaultdict(db.DBox)
    macros = []
    for instance, master, box in placements:
        if master in blocks:
            macros.append((instance, box))
            continue
        if instance.startswith("spare_"):
            spares[re.match(r"spare_[a-z]*\d*", instance).group(0)] += box
            continue
        for unit, pattern, _ in UNITS:
            if re.match(pattern, instance):
                votes[int(box.center().x // BIN), int(box.center().y // BIN)][unit] += 1
                break
    regions = collections.defaultdict(db.Region)
    step = int(BIN / layout.dbu)
    for (column, row), counter in votes.items():
        unit, count = counter.most_common(1)[0]
        if count >= BIN_CELLS:
            regions[unit].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for unit, _, _ in UNITS:
        regions[unit] = regions[unit].merged().sized(step // 2).sized(-step // 2) & row_area
        shapes(unit).insert(regions[unit])

    # SPARES AND MACROS
    for box in spares.values():
        shapes("spare").insert(db.DBox(box.center(), box.center()).enlarged(SPARE_SIZE / 2, SPARE_SIZE / 2))
    for instance, box in macros:
        shapes("macro").insert(box)
        lane, name = re.match(r"u_lane(\d)\.u_(\w+)", instance).groups()
        shapes("label").insert(text(layout, f"lane {lane} {name}", box.center().x, box.center().y,
                                    min(LABEL, box.height() * 0.5), centre=True))

    # LEGEND
    styles = [(unit, color, TINT) for unit, _, color in UNITS] + [
        ("spare", SPARE, 0), ("macro", MACRO, 0), ("rows", ROWS, HOLLOW), ("label", 0xffffff, 0), ("legend", 0x000000, 0)]
    names = {"spare": "spare cells", "macro": "SRAM macros", "rows": "standard-cell rows"}
    x, y = die.left, die.bottom - 2 * LABEL
    for name, _, _ in styles[:-2]:
        label = text(layout, names.get(name, name), 0, 0, LABEL)
        span = 2.6 * LABEL + label.bbox().width() * layout.dbu
        if x + span > die.right:
            x, y = die.left, y - 2 * LABEL
        shapes(name).insert(db.DBox(x, y, x + LABEL, y + LABEL))
        shapes("legend").insert(label.moved(int((x + 1.5 * LABEL) / layout.dbu), int(y / layout.dbu)))
        x += span

    # VIEW
    # The routed layout is faded, and drawn only below Metal5, so the power grid and the marker layers that the
    # kit lists after the metal stack are left out. The picture is drawn at three times its size with stipples at
    # that scale, so a stippled fill comes out as a tint.
    view = new_view()
    view.load_layout(gds, False)
    index = view.show_layout(layout, True)
    view.load_layer_props(layer_properties, 0, False)
    node = view.begin_layers()
    below = True
    while not node.at_end():
        current = node.current()
        below = below and current.name.split(".")[0] != GRID_BOTTOM
        current.visible = below
        current.fill_brightness = current.frame_brightness = FADE
        node.next()
    for name, color, pattern in styles:
        add_layer(view, index, layout, layers[name], color, pattern)
    view.max_hier()
    frame = die.enlarged(LABEL, LABEL) + db.DPoint(die.left, y - LABEL)
    height = int(width * frame.height() / frame.width())
    view.save_image_with_options(png, width, height, 3, 3, 1, frame, False)
    print(f"wrote {png} from {gds}: {len(macros)} macros, {len(spares)} spare clusters, "
          + ", ".join(f"{unit} {regions[unit].area() * layout.dbu ** 2 / 1e6:.2f} mm2" for unit, _, _ in UNITS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF, or a GDS with --layer-properties")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layer-properties", help="KLayout layer properties, for a GDS")
    parser.add_argument("--def", dest="floorplan", help="the GDS's DEF, to draw its floorplan over it")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    if arguments.layer_properties and not arguments.floorplan:
        draw_gds(arguments.def_file, arguments.png, arguments.layer_properties, arguments.width)
        return

    if not arguments.lef:
        parser.error("a DEF needs --lef for its cell sizes")
    sizes = lef_sizes(arguments.lef)
    blocks = {name for name, (width, height) in sizes.items() if width > 50 and height > 20}
    die, rows, placements = read_def(arguments.floorplan or arguments.def_file, sizes)
    if arguments.floorplan:
        draw_floorplan(arguments.def_file, arguments.png, arguments.layer_properties, arguments.width,
                       die, rows, placements, blocks)
        return

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(GROUPS, start=1)}
    outline = layout.layer(100, 0)
    edge = die.width() / 800
    for box in (db.DBox(die.left, die.bottom, die.right, die.bottom + edge), db.DBox(die.left, die.top - edge, die.right, die.top),
                db.DBox(die.left, die.bottom, die.left + edge, die.top), db.DBox(die.right - edge, die.bottom, die.right, die.top)):
        top.shapes(outline).insert(box)
    counts = dict.fromkeys(layers, 0)
    for instance, master, box in placements:
        group = group_of(instance, master, blocks)
        top.shapes(layers[group]).insert(box)
        counts[group] += 1

    view = new_view()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for name, color in GROUPS + (("outline", 0x000000),):
        add_layer(view, 0, layout, layers.get(name, outline), color)
    view.max_hier()
    view.zoom_fit()
    height = max(200, int(arguments.width * die.height() / die.width()) + 16)
    view.save_image(arguments.png, arguments.width, height)
    print(f"wrote {arguments.png}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()

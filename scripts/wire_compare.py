import argparse
import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# The shapes that a net's wire draws: each segment or patch by layer and box, each via by name and origin.
# Two wires that draw the same shapes are the same metal, however their paths are encoded.
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = set()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.add(("via", via.getName(), path_shape.point.x(), path_shape.point.y()))
            else:
                shapes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


# A shape's box in database units: a via by its origin alone
def shape_box(shape):
    if shape[0] == "via":
        return shape[2], shape[3], shape[2], shape[3]
    return shape[1:]


# Boxes hashed to square cells, so that the nearest box to a point is found among few
class BoxGrid:
    def __init__(self, boxes, cell):
        self.cell = cell
        self.cells = {}
        for box in boxes:
            for gx in range(box[0] // cell, box[2] // cell + 1):
                for gy in range(box[1] // cell, box[3] // cell + 1):
                    self.cells.setdefault((gx, gy), []).append(box)

    def distance(self, box, limit):
        best = None
        rings = limit // self.cell + 1
        for gx in range(box[0] // self.cell - rings, box[2] // self.cell + rings + 1):
            for gy in range(box[1] // self.cell - rings, box[3] // self.cell + rings + 1):
                for other in self.cells.get((gx, gy), ()):
                    dx = max(other[0] - box[2], box[0] - other[2], 0)
                    dy = max(other[1] - box[3], box[1] - other[3], 0)
                    d = max(dx, dy)
                    if best is None or d < best:
                        best = d
        return best


# Collinear boxes of one layer and one width that overlap or touch are one run of metal, so a segment
# that the router split at a worker's edge compares equal to the whole one.
def merged_runs(shapes):
    runs = {}
    others = set()
    for shape in shapes:
        if shape[0] == "via":
            others.add(shape)
            continue
        layer, x0, y0, x1, y1 = shape
        if x1 - x0 > y1 - y0:
            runs.setdefault((layer, "h", y0, y1), []).append((x0, x1))
        elif y1 - y0 > x1 - x0:
            runs.setdefault((layer, "v", x0, x1), []).append((y0, y1))
        else:
            others.add(shape)
    merged = set(others)
    for (layer, direction, low, high), spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for a, b in spans[1:] + [(None, None)]:
            if a is not None and a <= end:
                end = max(end, b)
                continue
            if direction == "h":
                merged.add((layer, start, low, end, high))
            else:
                merged.add((layer, low, start, high, end))
            if a is not None:
                start, end = a, b
    return merged


def signal_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser(description="Compares the signal wires of two routed databases, net by net, by shape.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", nargs="*", default=[], help="files that list the nets allowed to differ")
    parser.add_argument("--reach", type=float, default=0.0,
                        help="um from a changed net's wire within which another net may be laid again")
    arguments = parser.parse_args()

    changed = set()
    for path in arguments.changed:
        changed.update(line.strip() for line in open(path) if line.strip())

    _, before = read_block(arguments.before)
    _, after = read_block(arguments.after)
    old = signal_nets(before)
    new = signal_nets(after)

    kept = 0
    moved = []
    differences = {}
    for name, net in old.items():
        if name in changed:
            continue
        if name not in new:
            moved.append(f"{name} (gone)")
            continue
        before_shapes = merged_runs(wire_shapes(net) or set())
        after_shapes = merged_runs(wire_shapes(new[name]) or set())
        if before_shapes == after_shapes:
            kept += 1
        else:
            moved.append(name)
            differences[name] = before_shapes ^ after_shapes
    added = sorted(name for name in new if name not in old and name not in changed)

    # A net laid again counts as kept where every shape that differs lies within the reach of a changed
    # net's new wire, since the router moves other wires only where the new ones cross them.
    dbu = after.getDbUnitsPerMicron()
    reach = int(round(arguments.reach * dbu))
    relaid = {}
    if reach > 0 and differences:
        changed_boxes = []
        for name in changed:
            net = new.get(name)
            if net is not None:
                changed_boxes.extend(shape_box(shape) for shape in (wire_shapes(net) or ()))
        grid = BoxGrid(changed_boxes, max(reach, dbu))
        for name, shapes in differences.items():
            distances = [grid.distance(shape_box(shape), reach) for shape in shapes]
            farthest = None if None in distances else max(distances)
            if farthest is not None and farthest <= reach:
                relaid[name] = farthest / dbu
        moved = [name for name in moved if name not in relaid]
        if relaid:
            worst = max(relaid, key=relaid.get)
            clock_count = sum(1 for name in relaid if old[name].getSigType() == "CLOCK")
            print(f"laid again near changed nets: {len(relaid)} nets ({clock_count} of them clock nets), "
                  f"farthest difference {relaid[worst]:.1f} um from a changed wire ({worst}), reach {arguments.reach:g} um")

    # A changed net that has a driver and a load must have been routed.
    open_nets = []
    rerouted = 0
    for name in sorted(changed):
        net = new.get(name)
        if net is None:
            continue
        if net.getWire() is not None:
            rerouted += 1
        elif len(net.getITerms()) + len(net.getBTerms()) > 1:
            open_nets.append(name)

    clocks = sum(1 for name in moved if name in old and old[name].getSigType() == "CLOCK")
    print(f"unchanged nets: {kept} keep their wires, {len(moved)} differ beyond the reach ({clocks} of them clock nets)")
    print(f"changed nets: {len(changed)} listed, {rerouted} routed, {len(open_nets)} with pins and no wire")
    failed = False
    for label, names in (("differs", moved), ("new and not listed", added), ("not routed", open_nets)):
        for name in names[:10]:
            print(f"FAIL {label}: {name}")
        if len(names) > 10:
            print(f"FAIL {label}: {len(names) - 10} more")
        failed = failed or bool(names)
    print("WIRES FAIL" if failed else "WIRES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    # openroad -python counts any SystemExit as an error, even with status 0, so a pass ends plainly.
    status = main()
    if status:
        sys.exit(status)

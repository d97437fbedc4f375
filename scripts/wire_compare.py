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


def signal_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser(description="Compares the signal wires of two routed databases, net by net, by shape.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", nargs="*", default=[], help="files that list the nets allowed to differ")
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
    for name, net in old.items():
        if name in changed:
            continue
        if name not in new:
            moved.append(f"{name} (gone)")
            continue
        if wire_shapes(net) == wire_shapes(new[name]):
            kept += 1
        else:
            moved.append(name)
    added = sorted(name for name in new if name not in old and name not in changed)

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
    print(f"unchanged nets: {kept} keep their wires, {len(moved)} differ ({clocks} of them clock nets)")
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
    sys.exit(main())

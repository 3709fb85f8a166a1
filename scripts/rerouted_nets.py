#!/usr/bin/env python3
import sys

import odb

USAGE = "openroad -python rerouted_nets.py BEFORE.odb AFTER.odb"


def net_shapes(path):
    """{net name: frozenset of (layer, x0, y0, x1, y1)} for the routed wires of every signal net."""
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"rerouted nets: cannot read {path}")
    block = database.getChip().getBlock()
    shapes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        rects = set()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                piece = odb.dbWirePathShape()
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        name = via.getName()
                    else:
                        name = shape.getTechLayer().getName()
                    rects.add((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        shapes[net.getName()] = frozenset(rects)
    return shapes


if len(sys.argv) != 3:
    sys.exit(USAGE)
before = net_shapes(sys.argv[1])
after = net_shapes(sys.argv[2])
changed = [name for name, rects in after.items() if name in before and before[name] != rects]
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
print(f"rerouted nets: {len(changed)} of {len(before)} nets changed their wires, {len(added)} added, {len(removed)} removed")
for name in sorted(changed)[:20]:
    print(f"  changed {name}: {len(before[name])} shapes before, {len(after[name])} after")

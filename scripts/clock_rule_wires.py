# Clock nets that a later stage rerouted without their non-default rule
# Usage: openroad -python -exit scripts/clock_rule_wires.py ROUTED.odb FINAL.odb
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    found = []
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            box = piece.shape.getBox()
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


routed, final = load(sys.argv[1]), load(sys.argv[2])
clock = [net.getName() for net in routed.getNets() if net.getNonDefaultRule() is not None]
if not clock:
    sys.exit("the routed database has no net with a non-default rule")
changed = [name for name in clock
           if final.findNet(name) is None or shapes(routed.findNet(name)) != shapes(final.findNet(name))]
print(f"nets with a rule in the routed database: {len(clock)}, wires changed in the final one: {len(changed)}")
for name in changed:
    print(f"  {name}")

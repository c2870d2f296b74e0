# Clock nets whose wires a later stage changed, and whether they kept the non-default rule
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


def rule_paths(net):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    count = [0, 0]
    while paths.getNextPath(path):
        count[path.rule is not None] += 1
        while paths.getNextShape(odb.dbWirePathShape()):
            pass
    return count


for name in changed:
    net = final.findNet(name)
    if net is None or net.getWire() is None:
        print(f"  {name}: no wire in the final database")
        continue
    plain, ruled = rule_paths(net)
    print(f"  {name}: {ruled} of {plain + ruled} wire paths drawn with a layer rule")

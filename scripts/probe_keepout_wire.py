# Bad input for the keep-out check of scripts/check_floorplan.py: a copy of a routed database with
# one M3 wire across the keep-out. Usage: openroad -python -exit scripts/probe_keepout_wire.py IN.odb OUT.odb
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
box = [b for b in block.getBlockages() if not b.isSoft()][0].getBBox()
net = odb.dbNet_create(block, "probe_wire_in_keepout")
wire = odb.dbWire_create(net)
enc = odb.dbWireEncoder()
enc.begin(wire)
layer = db.getTech().findLayer("M3")
x = (box.xMin() + box.xMax()) // 2
enc.newPath(layer, "ROUTED")
enc.addPoint(x, box.yMin() - 1000)
enc.addPoint(x, box.yMax() + 1000)
enc.end()
odb.write_db(db, sys.argv[2])
print("wrote", sys.argv[2])

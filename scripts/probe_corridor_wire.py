# Bad input for the corridor check of scripts/check_floorplan.py: a copy of a database with
# one block wire on M7 up the monitor corridor, 0.4 um east of the keep-out's corridor edge.
# Usage: openroad -python -exit scripts/probe_corridor_wire.py IN.odb OUT.odb
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
keepout = [blockage for blockage in block.getBlockages() if not blockage.isSoft()][0].getBBox()
layer = db.getTech().findLayer("M7")
pitch = layer.getPitch()
x = keepout.xMax() - 400
x -= (x - 16) % pitch
net = odb.dbNet_create(block, "probe_wire_in_corridor")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, keepout.yMax() + 2000)
encoder.addPoint(x, keepout.yMax() + 12000)
encoder.end()
odb.write_db(db, sys.argv[2])
print("wrote", sys.argv[2], "with an M7 wire at x", x / 1000)

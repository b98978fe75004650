"""A copy of the final database with a TopMetal1 wire added to the net of afe_conv's pad input."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
pin = block.findInst("u_pad_afe_conv").findITerm("c2p")
net = pin.getNet()
layer = db.getTech().findLayer("TopMetal1")

box = pin.getBBox()
x, y = box.xMin(), box.yMin()
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 20 * block.getDefUnits(), y)
encoder.end()

odb.write_db(db, target)
print(f"added a 20 um TopMetal1 wire to net {net.getName()} at ({x}, {y})")

"""A copy of the final database with 8,000 extra sg13g2_buf_16, as a runaway repair would leave them."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_buf_16")
core = block.getCoreArea()

for index in range(8000):
    inst = odb.dbInst.create(block, master, f"extra_buffer_{index}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")

odb.write_db(db, target)
print(f"added 8,000 {master.getName()} to {block.getName()}")

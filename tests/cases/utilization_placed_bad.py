"""A copy of a placed database with its core set back to release 1.2's, which the same cells overfill."""

import sys

import odb

# Release 1.2's core: 1879.20 x 1882.44 um at (361.92, 359.10)
CORE_UM = (361.92, 359.10, 361.92 + 1879.20, 359.10 + 1882.44)

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDefUnits()

before = block.getCoreArea()
block.setCoreArea(odb.Rect(*(round(value * dbu) for value in CORE_UM)))
after = block.getCoreArea()
odb.write_db(db, target)
print(f"core of {block.getName()} from {before.dx() / dbu:.2f} x {before.dy() / dbu:.2f} um "
      f"to {after.dx() / dbu:.2f} x {after.dy() / dbu:.2f} um at ({after.xMin() / dbu:.2f}, {after.yMin() / dbu:.2f})")

"""Bad input for the floorplan check: the placed database with the westmost sink of the ungated
clock root moved 50 um west of region ungated_east, onto the site grid of its row.

openroad -no_init -exit -python tests/cases/region_bad.py PLACED.odb BAD.odb
"""

import sys

import odb

SHIFT_UM = 50

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()

region = block.findRegion("ungated_east")
if region is None or not region.getRegionInsts():
    raise SystemExit("FAIL the placed database has no cells in region ungated_east")
edge = region.getBoundaries()[0]

# westmost sink on the clock net
net = block.findInst("u_pad_clk").findITerm("p2c").getNet()
loads = {iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()}
sink = min((inst for inst in region.getRegionInsts() if inst.getName() in loads),
           key=lambda inst: (inst.getLocation()[0], inst.getName()))
x, y = sink.getLocation()
target = edge.xMin() - SHIFT_UM * dbu

# onto a site of the row it sits on
row = next((row for row in block.getRows() if row.getOrigin()[1] == y
            and row.getBBox().xMin() <= target < row.getBBox().xMax() - sink.getMaster().getWidth()), None)
if row is None:
    raise SystemExit(f"FAIL no row at y {y / dbu:.2f} um reaches x {target / dbu:.2f} um")
origin = row.getOrigin()[0]
target = origin + (target - origin) // row.getSpacing() * row.getSpacing()

sink.setLocation(target, y)
sink.setOrient(row.getOrient())
print(f"moved {sink.getName()} from ({x / dbu:.2f}, {y / dbu:.2f}) to ({target / dbu:.2f}, {y / dbu:.2f}) um")

odb.write_db(db, sys.argv[2])

"""A copy of the final database with a delay cell at the root of the afe_clk tree and emit_slot[1]
on a 4 mA pad, for the clock and AFE timing checks."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# The cells keep their pin names, so sign-off's extraction still annotates every net.
delay = db.findMaster("sg13g2_dlygate4sd3_1")
root = block.findInst("u_afe_clk_mux.u_mux").findITerm("X").getNet()
buffers = [iterm.getInst() for iterm in root.getITerms()
           if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_buf")]
if not buffers:
    raise SystemExit(f"no tree buffer on {root.getName()}")
for inst in buffers:
    if not inst.swapMaster(delay):
        raise SystemExit(f"cannot turn {inst.getName()} into {delay.getName()}")

pad = next(iterm.getInst() for iterm in block.findBTerm("emit_slot[1]").getNet().getITerms() if iterm.getInst().getMaster().isPad())
if not pad.swapMaster(db.findMaster("sg13g2_IOPadOut4mA")):
    raise SystemExit(f"cannot turn {pad.getName()} into a 4 mA pad")

odb.write_db(db, target)
print(f"{', '.join(inst.getName() for inst in buffers)} now {delay.getName()}, {pad.getName()} now sg13g2_IOPadOut4mA")

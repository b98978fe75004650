"""Core utilization of the final layout against the specification's ceiling."""

import sys
from pathlib import Path

import odb

SIZING_PCT = 52.0
CEILING_PCT = 63.0

# Fill and decap cells (CORE SPACER in the kit), taps and end caps only occupy rows.
EXCLUDED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def main(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL utilization check: {path} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"FAIL utilization check: {path} holds no design")
    dbu = block.getDefUnits()

    cells = macros = 0.0
    counted = excluded = blocks = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / dbu**2
        if kind.startswith(EXCLUDED):
            excluded += 1
        elif kind.startswith("CORE"):
            cells += area
            counted += 1
        elif kind.startswith("BLOCK"):
            macros += area
            blocks += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    if counted == 0 or macros == 0 or core_area == 0:
        raise SystemExit(f"FAIL utilization check: {path} has {counted} cells, {macros:.0f} um2 of macros, a core of {core_area:.0f} um2")

    utilization = 100 * (cells + macros) / core_area
    figures = (f"{utilization:.2f}% against the ceiling of {CEILING_PCT:g}% and the sizing figure of {SIZING_PCT:g}% "
               f"({utilization - SIZING_PCT:+.2f} points); {counted:,} cells of {cells:,.0f} um2 (logic, flops, clock tree, "
               f"ties, diodes) and {blocks} macros of {macros:,.0f} um2 over a core of {core_area:,.0f} um2, "
               f"{excluded:,} fill, decap and tap cells not counted")
    if utilization > CEILING_PCT:
        raise SystemExit(f"FAIL utilization check: {figures}")
    print(f"PASS utilization check: {figures}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: utilization_check.py FINAL.odb")
    main(sys.argv[1])

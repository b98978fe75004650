"""Core utilization after placement against the sizing band, and of the final layout against the ceiling."""

import argparse
from pathlib import Path

import odb

SIZING_PCT = 52.0
PLACED_BAND_PCT = (51.5, 52.5)
CEILING_PCT = 62.0

# Fill and decap cells (CORE SPACER in the kit), taps and end caps only occupy rows.
EXCLUDED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def measure(path):
    """Utilization of one database, with the figures behind it."""
    if not Path(path).is_file():
        raise SystemExit(f"FAIL utilization check: {path} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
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
    details = (f"{counted:,} cells of {cells:,.0f} um2 (logic, flops, clock tree, ties, diodes) and {blocks} macros of "
               f"{macros:,.0f} um2 over a core of {core_area:,.0f} um2 ({core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um "
               f"at {core.xMin() / dbu:.2f}, {core.yMin() / dbu:.2f}), {excluded:,} fill, decap and tap cells not counted")
    return utilization, details


def main():
    parser = argparse.ArgumentParser(description="core utilization of the placed and the final database")
    parser.add_argument("final", nargs="?", help="final database, held under the ceiling")
    parser.add_argument("--placed", help="placed database, held within the band around the sizing figure")
    args = parser.parse_args()
    if not args.final and not args.placed:
        parser.error("give the final database, the placed one (--placed), or both")

    failed = False
    placed = None
    if args.placed:
        placed, details = measure(args.placed)
        low, high = PLACED_BAND_PCT
        verdict = "PASS" if low <= placed <= high else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} utilization check placed: {placed:.2f}% against the band of {low:g}% to {high:g}% "
              f"around the sizing figure of {SIZING_PCT:g}% ({placed - SIZING_PCT:+.2f} points); {details}")

    if args.final:
        final, details = measure(args.final)
        verdict = "PASS" if final <= CEILING_PCT else "FAIL"
        failed |= verdict == "FAIL"
        beside = f", {final - placed:+.2f} points since placement at {placed:.2f}%" if placed is not None else ""
        print(f"{verdict} utilization check: {final:.2f}% against the ceiling of {CEILING_PCT:g}% and the sizing figure "
              f"of {SIZING_PCT:g}% ({final - SIZING_PCT:+.2f} points{beside}); {details}")

    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()

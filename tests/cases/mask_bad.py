# A copy of the final GDS with one logic cell of otc_chip moved by 0.48 um (klayout -zz -r)
import sys
from pathlib import Path

import pya

# Run-time variables from klayout -rd: gds, build

ROW_HEIGHT_UM = 3.78
SHIFT_UM = 0.48
GATPOLY = (5, 0)

layout = pya.Layout()
layout.read(gds)
top = layout.cell("otc_chip")
gatpoly = layout.find_layer(*GATPOLY)


# KLayout ends with status 0 on SystemExit with a message, so failures exit by number.
def fail(reason):
    print(f"FAIL mask_bad: {reason}")
    sys.exit(1)


if top is None or gatpoly is None:
    fail(f"{gds} has no cell otc_chip or no GatPoly")


# The stream drops the cells' placement boundary, so a single row cell is told by its outline,
# which overhangs the row by its NWell and rails.
def logic_cell(cell):
    name = cell.name
    height = cell.dbbox().height()
    return (name.startswith("sg13g2_") and "fill" not in name and "decap" not in name
            and height < 1.5 * ROW_HEIGHT_UM and not cell.bbox(gatpoly).empty())


# first placed logic cell
chosen = next((instance for instance in top.each_inst() if logic_cell(instance.cell)), None)
if chosen is None:
    fail(f"no logic cell in the top cell of {gds}")
before = chosen.dtrans
chosen.transform(pya.DTrans(SHIFT_UM, 0))

target = Path(build) / "mask_bad.gds"
target.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(target))
print(f"moved {chosen.cell.name} at {before.disp} by {SHIFT_UM} um in x, wrote {target}")

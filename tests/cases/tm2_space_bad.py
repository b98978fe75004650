"""A layout on which the TM2.bR check must fail twice: a TopMetal2 line 4 um wide beside one 6 um wide,
and far from them two lines 6 um wide with equal ends, each pair side by side for 60 um with 4 um
between them. The rule wants 5 um beside a line wider than 5 um over a run of more than 50 um, so both
pairs break it; the kit's own deck gave a marker for the first pair only.

usage: klayout -zz -r tests/cases/tm2_space_bad.py -rd output=FILE.gds
"""

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("otc_chip")
metal = layout.layer(134, 0)
um = 1000
top.shapes(metal).insert(pya.Box(2 * um, 0, 6 * um, 60 * um))
top.shapes(metal).insert(pya.Box(10 * um, 0, 16 * um, 60 * um))
top.shapes(metal).insert(pya.Box(200 * um, 0, 206 * um, 60 * um))
top.shapes(metal).insert(pya.Box(210 * um, 0, 216 * um, 60 * um))
layout.write(output)
print(f"wrote {output}: TopMetal2 lines 4 and 6 um wide, and two 6 um wide, each pair 4 um apart over 60 um")

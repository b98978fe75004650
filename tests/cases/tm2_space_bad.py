"""A layout on which the recommended-rule check must fail: a TopMetal2 line 4 um wide beside one 6 um
wide, side by side for 60 um with 4 um between them, which breaks TM2.bR (5 um beside a line wider than
5 um over a run of more than 50 um) and no other rule of the checked tables. The kit's deck gave no
marker for two lines 6 um wide with equal ends, 4 um apart over 60 um, so the case puts a narrower line
beside the wide one.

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
layout.write(output)
print(f"wrote {output}: TopMetal2 lines 4 and 6 um wide, 4 um apart over 60 um")

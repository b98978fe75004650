# Release 1.2.1: the metal-only ECO on release 1.2's final database (flow/scripts/eco_test_gates.py)
include = ["signoff/otc_chip.limits.toml", "signoff/otc_chip.power.toml", "signoff/otc_chip.common.toml"]
design = "design.json"

# As for release 1.2 (signoff/otc_chip.toml): twice the time for every tool, and the kit's extra DRC
# rules on their own through signoff/otc_chip_extra_drc.toml.
patience = 2

[vars]
layout = "6_final_eco"

[decks]
extra_rules = false

# The ECO cuts the Via1 that lands the scan enable on each test gate's SCE and joins SCE to GATE by a
# Metal1 strap inside the cell, so three nets change on Metal1, Via1 and Metal2 (the cut vias' landing
# pads) alone. Cells, fill cells, places, pins, the outline and the clock tree stay as release 1.2
# built them. The check holds the wires, vias and fill of each listed layer unchanged, so the list is
# every routing and via layer but the three that the change needs.
[frozen]
start = "build/otc_chip/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of release 1.2.1: SCE of u_afe_clk_mux.u_test_gate and u_spi_sck_mux.u_test_gate moves from the scan enable tree to test_mode"

# targets of the ECO: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

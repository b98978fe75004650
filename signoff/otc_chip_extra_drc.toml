# The kit's extra DRC rules on the final layout, on their own:
#     signoff run signoff/otc_chip_extra_drc.toml --only drc --out build/signoff_extra_drc
# (make extra-drc). The same design, files and limits as signoff/otc_chip.toml; only the decks differ.
# The extra rules' first deck is the kit's full rule set, flat on one thread: on release 1.1's layout
# (run release-1-1c) the drc check took 9,578 s, so this file gives every tool four times its time.
include = ["signoff/otc_chip.limits.toml", "signoff/otc_chip.power.toml", "signoff/otc_chip.common.toml"]
design = "design.json"
patience = 4

[vars]
layout = "6_final"

[decks]
extra_rules = true

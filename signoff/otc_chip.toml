include = ["signoff/otc_chip.limits.toml", "signoff/otc_chip.power.toml", "signoff/otc_chip.common.toml"]
design = "design.json"

# The die is 2.6 mm a side with 130,000 fill cells, so every tool gets twice its time.
patience = 2

# The final layout
[vars]
layout = "6_final"

# The kit's main, wells and density decks run on every run. Its extra rules run as at a release, that
# is not at all at this size: on release 1.1's first layout the first extra deck (front-end rules,
# flat, one thread) ran over 80 minutes and held the whole run past its session (run
# release-1-1-signoff). They run on their own through signoff/otc_chip_extra_drc.toml, which shares
# every other setting of this file (signoff/otc_chip.common.toml); the README's releases table gives
# each release layout's result.
[decks]
extra_rules = false

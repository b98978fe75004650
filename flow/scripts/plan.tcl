# The floorplan plan, read by the floorplan and macro stages, in um

# Cells and macros fill 52% of the core after placement, once scan, tie cells and repair buffers
# have grown the cells of synthesis (specification, Floorplan).
set plan_utilization 0.52

# Placement grows the cells' area of synthesis by this factor: release 1.2 had 612,919 um2 of cells
# in synthesis and 783,000 um2 after placement (run release-1-2b).
set plan_placement_growth 1.278

# A macro's pin edge faces its logic across at least 180 um.
set plan_pin_channel 180.0

# The lanes and filter engines fill at least 460 um between the sinogram banks; the channel also
# takes whatever height the core has above the east column's stack.
set plan_centre_channel 460.0

# The backs of u_path2 and the upper banks keep 100 um between them, and so does any other pair of
# macro sides without pins.
set plan_back_gap 100.0

# u_lockin sits in 200 um between the two I/Q macros.
set plan_lockin_channel 200.0

# Macros side by side keep 20 um, which their halos fill.
set plan_side_gap 20.0

# The east strip holds the registers, the sequencer, BIST, SPI and the clock root, and the east
# end of u_recon's lanes. It takes whatever width the core has beyond the centre row's needs (the
# I/Q macros, the back gap, two banks and the west strip).
set plan_east_strip 200.0

# The centre row's west strip, between the I/Q macros' back gap and the lower banks, as in release
# 1.2 (about 40 um).
set plan_west_strip 40.0

# The north-west corridor of the AFE outputs is at least 250 um wide.
set plan_corridor 250.0

# Rows end 20 um short of every macro, so no cell crowds the pins and the supply straps.
set plan_halo 20.0

# Each of the east column's five macros may snap 0.42 um onto the tracks; the core allows for it,
# and the macro stage leaves it to the back gap.
set plan_snap_allowance [expr {5 * 0.42}]

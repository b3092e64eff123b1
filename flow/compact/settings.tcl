# compact derivative: release 1.3's netlist on a die of at most 3.0 mm2

# floorplan
# The outline is the specification's, still twice as wide as tall.
set frozen_core {2430.24 1209.60}
set target_utilization 0.623

# bit-slice bands
# Five rows a band, because the middle region between the macro rows is 632 um tall.
set slice_band_rows 5

# placement
set place_density 0.65

# At this density the placer drew about 400 cells into the grid channel, which then overflowed beside the
# gap between the macro columns.
set channel_blockage 0

# checks of the routed design
set final_utilization 0.70

# four-lane derivative: release 1.3's function with four lanes on release 1.2's outline

# floorplan
# Release 1.2's outline, macro places, pins and grid, so that the chip can take either part in the same
# slot. The four lanes' synthesis fills 54.1% of it at the floorplan.
set target_utilization 0.541

# placement
# The queue's read data is captured beside its pins. Left to the placer, the west bank's capture flops
# stood up to 1,240 um from their pins (trial f2).
set queue_capture 1

# The timed placement swells cells where the routes pass 80% of the capacity, to clear the Metal2 hot
# spots of the Kalman column.
set routability_target 0.8

# clock tree
# The leaves aim at an edge of 110 ps. The releases' aim of 80 ps allowed for routed edges of 1.68 times the
# aim, but with the present wire figures they come out about 1.05 times it (84 ps in trial f3), so the
# tree gets by with fewer and smaller buffers: 54.19 mW against 56.16 mW, 117 ps at the registers (f4).
set tree_leaf_slew 0.11

# checks of the routed design
set final_utilization 0.611

# routing
# Metal3 keeps 45% of its tracks from the global route, not 50%, as in the compact derivative. With 50% a
# single track overflowed at the north-west corner of grid word 3, at the mouth of the gap between the grid
# block's columns, where the detailed route then had no violation (trial v3).
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}

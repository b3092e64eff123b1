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

# checks of the routed design
set final_utilization 0.611

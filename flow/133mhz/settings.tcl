# 133 MHz speed grade: release 1.3's function with the core clock at 7.5 ns on release 1.2's outline

# floorplan
# Release 1.2's outline, macro places, pins and grid, so that the chip can take the grade in the same
# slot. The synthesis at 7.5 ns fills 52.6% of it at the floorplan.
set target_utilization 0.526

# placement
# Every macro's read data is captured beside its pins. The two-port macro's read leaves about 0.3 ns at
# 7.5 ns, too little for a wire across the die.
set queue_capture 1

# The timed placement swells cells where the routes pass 75% of the capacity. With release 1.2's aim the
# Kalman column's hot spot at (374, 504) um stood at 109% of what the detailed router can fill, with 5
# tracks of overflow after the repair at global route (trial g1). At 80% it fell to 97%, but the repair's
# cells in the y axis's multiplier left 2 tracks over at (1,190, 440) um (g3).
set routability_target 0.75

# routing
# The ECO's repair keeps 5% under the slew and capacitance limits. The flow's extraction read the slew at a
# grid macro's data pin under the macro's limit of 0.595 ns where the sign-off read 0.599 ns (trial g3).
set repair_slew_margin 5

# checks of the routed design
set final_utilization 0.596

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set ::clock_tree_built 1
load_stage 6_cts
set block [ord::get_db_block]
hold_macro_clocks $block

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/7_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# setup repair on the global routes, where a path misses
# Hold is left to the ECO stage, which repairs it on the routed wires. A hold repair here added about 400
# buffers on estimated wires, and with them overflow. The repaired design is routed again in full, because
# an incremental update of the routes left up to ten times the first route's overflow.
if {[worst_slack -max] < 0} {
  repair_timing -setup
  detailed_placement
  global_route -congestion_report_file $layout_dir/7_global_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners "global route repaired"
}

# antennas, then fill
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 7_global

report_wire_length -summary -global_route
report_design_area
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $layout_dir/7_global.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $layout_dir/7_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/7_global.rpt
report_corners "global route"

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set ::clock_tree_built 1
load_stage 7_global
set block [ord::get_db_block]
hold_macro_clocks $block

# detailed route on Metal1 to Metal5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $layout_dir/7_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas
global_connect

# The final database and DEF are written before extraction, which drops the router's patches.
save_stage 7_route
write_db $layout_dir/$design.odb
write_def $layout_dir/$design.def

report_wire_length -summary -detailed_route
report_design_area
read_routed_parasitics $layout_dir/7_route.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $layout_dir/7_route.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $layout_dir/7_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/7_route.rpt
report_corners route

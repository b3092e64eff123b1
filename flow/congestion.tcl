source [file join [file dirname [info script]] settings.tcl]

load_stage 5_place

# global route of the placed design, to read congestion and wire delay early
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/5_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3

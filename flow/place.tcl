source [file join [file dirname [info script]] settings.tcl]

load_stage 4_slices

# cells that repair may not use
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# a tie cell for each tied pin, so that no tie net crosses the die; repair merges neighbours again
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source [file join [file dirname [info script]] fanout_tree.tcl]
set tree_nets [hold_tree_nets [ord::get_db_block]]

# first placement for the chains and trees, then again on time
# The first pass is driven by wire length alone, because the unbuffered tree nets would take over the
# timing weights.
global_placement -density 0.6

source [file join [file dirname [info script]] scan_stitch.tcl]

# The trees stay as built through the timed placement, which would otherwise buffer them again.
set tree_parts {}
foreach net $tree_nets {
  lappend tree_parts {*}[build_fanout_tree $net [regsub -all {\W} [$net getName] _]]
}
foreach net $tree_parts {
  $net setDoNotTouch 1
}
global_placement -incremental -timing_driven -virtual_cts -density 0.6
foreach net $tree_parts {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

save_stage 5_place

# timing at the slow corner, estimated wires, ideal clocks
estimate_parasitics -placement
set report $layout_dir/5_place.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3

lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
set top gedrite_sec
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the technology rather than the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only. Clock gates come
# from the RTL alone.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# registers keep their names and polarity for the slice placement and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
# A mode's file may stand in a folder below constraints/ and read the shared files there.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 100 -format end > $out_dir/timing.rpt
report_checks -path_count 3 >> $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# cell count without buffers and ties
set usage [open $out_dir/cells.rpt]
set counts [dict create cells 0 buffers 0 ties 0 registers 0 macros 0]
set macro_area 0.0
foreach line [split [read $usage] \n] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> count area cell]} continue
    dict incr counts cells $count
    switch -glob $cell {
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
        sg13g2_df* - sg13g2_sdf* { dict incr counts registers $count }
        RM_IHPSG13_* {
            dict incr counts macros $count
            set macro_area [expr {$macro_area + $area}]
        }
    }
}
close $usage
set area_report [open $out_dir/area.rpt]
regexp {area\s+([0-9.]+)} [read $area_report] -> total_area
close $area_report
set summary [open $out_dir/counts.rpt w]
puts $summary "cells [dict get $counts cells]"
puts $summary "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
dict for {name count} $counts {
    if {$name ne "cells"} { puts $summary "$name $count" }
}
puts $summary [format "cell_area_um2 %.1f" [expr {$total_area - $macro_area}]]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "total_area_um2 %.1f" $total_area]
close $summary

set design gedrite_sec
set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and results
set netlist [setting NETLIST $project/build/synth/$design.v]
set sdc_file [setting FLOW_SDC $project/constraints/func.sdc]
set layout_dir [setting LAYOUT_DIR $project/build/layout]

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set queue_master RM_IHPSG13_2P_512x32_c2_bm_bist
set grid_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $kit/sg13g2_sram/lef/$queue_master.lef $kit/sg13g2_sram/lef/$grid_master.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${queue_master}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${grid_master}_slow_1p08V_125C.lib]
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# floorplan
set target_utilization 0.53
set core_aspect 0.5
set core_margin_x 9.6
set core_margin_y 7.56
set macro_halo 20.0
set grid_channel 80.0
set grid_west_gap 40.0
set grid_column_gap 60.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set min_routing_layer Metal2
set max_routing_layer Metal5
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set chip_layer TopMetal2

# scan swap, plain flop to scan twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# scan chains by clock port, numbered in this order from scan_in[0]
set scan_chains {clk 8 sns_clk 1}

# bit-slice bands
set slice_bands 32
set slice_band_rows 5
set slice_min_width 16
set slice_columns {
  kalman {u_kalman}   {0.20 0.48}
  lanes  {u_lane*}    {0.53 0.83}
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_sdc $::sdc_file
  source $::rc_script
}

proc save_stage {name} {
  file mkdir $::layout_dir
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

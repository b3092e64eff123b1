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

# views
# Technology and cell LEF come from the flow platform, as the sign-off reads them. A macro's LEF comes
# from the platform where it has one, else from the kit. Layouts and all Liberty come from the kit: the
# platform's cell Liberty is an older revision (0.1.3 against the kit's 0.1.4) that reads 0.3 ns faster
# on the slowest path, and its copy for the single-port macro gives its outputs a capacitance limit of
# 6.4e-14 pF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set queue_master RM_IHPSG13_2P_512x32_c2_bm_bist
set grid_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $queue_master $grid_master]

proc macro_view {master folder extension} {
  foreach place [list $::platform/$folder $::kit/sg13g2_sram/$folder] {
    if {[file exists $place/$master.$extension]} {
      return $place/$master.$extension
    }
  }
  error "no $folder view of $master"
}

set macro_lefs [lmap master $macro_masters {macro_view $master lef lef}]
set macro_gds [lmap master $macro_masters {string cat $kit/sg13g2_sram/gds/$master .gds}]
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set corners {slow fast}
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap master $macro_masters {string cat $kit/sg13g2_sram/lib/$master _slow_1p08V_125C.lib}]] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[lmap master $macro_masters {string cat $kit/sg13g2_sram/lib/$master _fast_1p32V_m55C.lib}]]]
set rc_script $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules
set klayout_tech $platform/sg13g2.lyt
set klayout_map $platform/sg13g2.map

# floorplan
set target_utilization 0.53
set core_aspect 0.5
set core_margin_x 9.6
set core_margin_y 7.56
set macro_halo 20.0
set grid_channel 80.0
set grid_west_gap 40.0

# The grid block stands in the south-west corner (west) or in the south-east corner under the lanes (east).
set grid_side west
set grid_column_gap 60.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set min_routing_layer Metal2
set max_routing_layer Metal5
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set chip_layer TopMetal2

# placement
set place_density 0.6

# ratio of routing demand to capacity that the timed placement swells cells for (empty: the placer's own)
set routability_target {}

# Outputs get a slew limit in the flow alone, so that repair drives the neighbour's long wire with a sharp
# edge.
set port_buffer sg13g2_buf_4
set output_slew 0.4

# The grid's capture flops take two channel rows for each macro row.
set capture_rows 2

# The queue's capture flops are left to the placer (0), or set beside the queue's pins (1).
set queue_capture 0

# Global placement may fill the channel between the grid rows with other logic (0), or is kept out of it (1).
set channel_blockage 0

# The grid head flops stand this far west of the lanes' registers that they load.
set head_lane_gap 10.0

# Port registers stand this far inside the core edge, clear of the port buffers at the pins.
set port_register_margin 12.0

# spare cells
# A group on each point of the pitch, with the count and mix of the specification. The keep-outs cover
# the halo and capture rows on a grid macro's pin side, and the port buffers and registers along the
# core's edges.
set spare_pitch_x 265.0
set spare_pitch_y 265.0
set spare_group_cells {
  sg13g2_sdfrbpq_1 1
  sg13g2_mux2_1    2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_nand3_1   1
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_and2_1    2
  sg13g2_or2_1     1
  sg13g2_xor2_1    2
  sg13g2_xnor2_1   1
  sg13g2_buf_4     1
}
set spare_pin_keepout 30.0
set spare_edge_keepout 30.0
set spare_sensor_clock sns_clk

# Every point of the standard-cell area lies within this distance (x plus y) of a spare of every kind.
set spare_reach 300.0

# Data nets get a slew limit in the flow alone, far under the library's 2.5 ns, so that repair sizes or
# buffers a weak cell on a long wire where its slow edge costs more than a buffer. It holds from the
# repair after global placement on. Set before, it had the timed global placement size the whole netlist
# for the unbuffered wires of its first pass, 4% of the cell area.
set data_slew 0.8

# clock tree
# The macros' clock pins are hung on the tree ahead of the registers, and hold into them is repaired with
# 100 ps more than the SDC's 50 ps of uncertainty. The tree is built to the clock slew limit of the
# routed checks at the slow corner. The macros' lead is checked against 0.15 to 0.6 ns on the routed
# tree, and its estimate at the tree stage came within -0.12 to +0.07 ns of the routed figure, so the tree
# stage aims at 0.35 ns.
set tree_cluster_size 8
set tree_max_skew 0.15
set macro_clock_lead 0.3
set macro_clock_aim 0.35
set macro_clock_tolerance 0.05
set macro_clock_reach 600.0
set macro_clock_share 150.0
set macro_clock_buffer sg13g2_buf_16
set macro_pin_buffer sg13g2_buf_8
set macro_source_buffer sg13g2_buf_4
# the buffer at a clock pin where the tree builder leaves several loads on the port's net
set port_root_buffer sg13g2_buf_16
set macro_hold_uncertainty 0.15
set hold_margin 0.05

# Clock wires are estimated at the mean resistance and capacitance per micron of the layers that the
# router gave the r10 tree (Metal2 52 mm, Metal3 52 mm, Metal4 92 mm, Metal5 70 mm). The platform's
# figure has twice the resistance, so the tree stage read 0.35 ns more insertion than the routed tree and
# balanced long branches against short ones wrongly.
set clock_wire_resistance 1.24e-3
set clock_wire_capacitance 1.48e-4

# The tree is built of sg13g2_buf_4 and larger. With sg13g2_buf_2 leaves, the branches into the grid
# channel, whose wires run round the macros, came out 0.3 to 0.4 ns later than the tree stage's estimate.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# With these cells and wire figures, the routed edges at the registers came out up to 1.68 times the tree
# stage's aim of 92.5 ps (155 ps), so the leaves aim at 80 ps. The tree builder aims at the registers
# alone, so a clock gate whose estimated edge passes the share below of the limit gets a larger driver.
set tree_leaf_slew 0.08
set gate_slew_share 0.85

# The routed parasitics of the flow read setup within about 0.1 ns of the sign-off's, so the ECO repairs
# to a margin. It also runs where hold is under the hold margin of the tree stage.
set setup_margin 0.1

# The ECO's repair of slew and capacitance may keep a margin under the limits, in percent (empty: none).
set repair_slew_margin {}

# routing
# Metal2 and Metal3 lose most capacity in the global route, because crowding them slows the detailed
# route. Fill cells leave out the decap cells, which break rule M1.b.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# checks of the routed design
# Every register clock pin is held to a slew of 150 ps, and the port registers to 2% of the period or
# 300 ps from the mean arrival, whichever is more. Repairs, the trees and the port buffers may add up to
# seven points to the utilization of the start.
set clock_slew_limit 0.15
set port_skew_share 0.02
set port_skew_least 0.3
set final_utilization 0.60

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
set slice_band_rows 6
set slice_min_width 16
set slice_columns {
  kalman {u_kalman}   {0.05 0.52}
  lanes  {u_lane*}    {0.60 0.95}
}

# Slots are handed out from west to east in this order of register names, then to the rest by name. The
# Kalman column follows the data flow of each axis, the x axis west of the y axis.
set slice_order {
  kalman {
    u_kalman.u_pairing_x.* u_kalman.u_fusion_x.* u_kalman.measurement_time_x u_kalman.u_axis_x.*
    u_kalman.u_pairing_y.* u_kalman.u_fusion_y.* u_kalman.measurement_time_y u_kalman.u_axis_y.*
  }
}

# Both corners are loaded, so that repairs see setup at the slow one and hold at the fast one. A check
# that judges one corner names it in CHECK_CORNER.
proc read_libraries {{corners {}}} {
  if {![llength $corners]} {
    set corners $::corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The constraints are read again once the tree stands, so that port budgets count from its mean arrival.
# The scan enable is set free again, so that hold repair also sees the shift paths.
proc read_constraints {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_max_transition $::data_slew [current_design]
  }
  set_max_transition $::output_slew [all_outputs]
}

proc load_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_constraints
  source $::rc_script
}

proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "%s: %s, setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Routed parasitics as the sign-off extracts them. The wire model of the platform, sourced for the
# estimates, lowers the vias to a tenth of the technology LEF's resistance, so the LEF's values are set
# again first. The slow corner reads the capacitance times 1.12 and the fast one times 0.88, the sign-off's
# maximum and minimum RC from the nominal rules.
set capacitance_scale {slow 1.12 fast 0.88}

proc lef_cut_resistances {path} {
  set file [open $path]
  set layer ""
  set cut 0
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && ![dict exists $found $layer]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $file
  return $found
}

proc read_routed_parasitics {spef} {
  dict for {layer ohms} [lef_cut_resistances $::tech_lef] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  foreach corner $::corners {
    set input [open $spef]
    set output [open [file rootname $spef]_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * [dict get $::capacitance_scale $corner]}] $unit"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
      error "$spef has no C_UNIT line"
    }
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

proc save_stage {name} {
  file mkdir $::layout_dir
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  write_verilog $::layout_dir/$name.v
}

# outline fixed at RTL freeze (run r4: 55,500 cells at 53.0%)
set frozen_core {2643.36 1323.00}

# A derivative's own settings stand in flow/VARIANT, by stage, and replace the ones above.
set flow_variant [setting FLOW_VARIANT ""]
if {$flow_variant ne ""} {
  source $project/flow/$flow_variant/settings.tcl
}

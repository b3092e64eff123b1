source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell and macro area
# Flops are counted at the area of their scan twins, which replace them right after this stage.
set cell_area 0.0
set macro_area 0.0
set queue_macros {}
set grid_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$name eq $queue_master} {
    lappend queue_macros $inst
  } elseif {$name eq $grid_master} {
    lappend grid_macros $inst
  }
}
if {[llength $queue_macros] != 3 || [llength $grid_macros] != 4} {
  error "expected 3 $queue_master and 4 $grid_master, found [llength $queue_macros] and [llength $grid_macros]"
}

# core twice as wide as tall at the target utilization
# The core area is (cells + macros) / utilization, its height the root of half of that, in whole rows.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {round(sqrt($core_area * $core_aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# the outline is fixed at RTL freeze; the figures above then only report the utilization it gives
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# macro row shapes
set queue_width [expr {[[[lindex $queue_macros 0] getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[[lindex $queue_macros 0] getMaster] getHeight] / double($dbu)}]
set grid_width [expr {[[[lindex $grid_macros 0] getMaster] getWidth] / double($dbu)}]
set grid_height [expr {[[[lindex $grid_macros 0] getMaster] getHeight] / double($dbu)}]
set queue_pitch [expr {ceil(($queue_width + $macro_halo) / $site_width) * $site_width}]
set grid_pitch [expr {ceil(($grid_width + $grid_column_gap) / $site_width) * $site_width}]
if {2 * $queue_pitch + $queue_width > $core_width} {
  error "the queue row ([expr {2 * $queue_pitch + $queue_width}] um) is wider than the core ($core_width um)"
}

# shot queue along the north edge, pins facing south
set queue_y [expr {$core_y1 - $queue_height}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue_macros] {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$core_x0 + $index * $queue_pitch}] $queue_y]
  incr index
}

# field grid in a southern corner, every macro's pins facing north
# Both rows are mirrored, so that the pins, on the macro's bottom edge, lie on its north edge. The north
# row's outputs then leave straight into the middle region, and the channel between the rows carries only
# the south row's. Gaps to the west edge and between the columns let the channel's wires leave northwards.
set grid_upper_y [expr {$core_y0 + $grid_height + $grid_channel}]
if {$grid_side eq "west"} {
  set grid_x0 [expr {$core_x0 + ceil($grid_west_gap / $site_width) * $site_width}]
} else {
  set grid_x0 [expr {$core_x1 - ceil(($grid_east_gap + $grid_pitch + $grid_width) / $site_width) * $site_width}]
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $grid_macros] {
  set x [expr {$grid_x0 + ($index / 2) * $grid_pitch}]
  set y [expr {$index % 2 == 0 ? $core_y0 : $grid_upper_y}]
  place_macro -macro_name [$inst getName] -orientation MX -exact -location [list $x $y]
  incr index
}

# halos and fixed macros
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $queue_macros $grid_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
# Row pieces under 30 um between the grid macros are dropped, so those gaps stay free for wires.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30

# middle region between the macro rows
set middle_y0 [expr {$grid_upper_y + $grid_height + $macro_halo}]
set middle_y1 [expr {$queue_y - $macro_halo}]
set grid_east [expr {$grid_x0 + $grid_pitch + $grid_width + $macro_halo}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_width {name} {
  set width 0
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  return $width
}

# Pins are spread evenly over a stretch of one edge, in list order from south to north or from west to
# east, on the routing grid.
proc place_edge {pins edge from to layer} {
  set step [expr {($to - $from) / ([llength $pins] + 1)}]
  set position $from
  foreach pin $pins {
    set position [expr {$position + $step}]
    switch $edge {
      west  { set location [list 0 [expr {round($position / 0.42) * 0.42}]] }
      east  { set location [list $::die_x1 [expr {round($position / 0.42) * 0.42}]] }
      south { set location [list [expr {round($position / 0.48) * 0.48}] 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}
suppress_message PPL 70
set die_x1 [expr {$core_x1 + $core_margin_x}]

# shot stream and read port, west
set west_pins [concat rd_ready rd_valid [bus rd_data [port_width rd_data]] \
  pkt_ready pkt_valid [bus pkt_data [port_width pkt_data]]]
place_edge $west_pins west $middle_y0 $middle_y1 $pin_layer_horizontal

# deflection word, east, bit 0 southmost
set east_pins [concat [bus dfl_word [port_width dfl_word]] dfl_valid]
place_edge $east_pins east $middle_y0 $middle_y1 $pin_layer_horizontal

# sensor link, clocks and resets, then test, south
set scan_width [port_width scan_in]
set south_pins [concat sns_valid [bus sns_tag [port_width sns_tag]] [bus sns_data [port_width sns_data]] \
  sns_clk sns_rst_n clk rst_n scan_en test_mode [bus scan_in $scan_width] [bus scan_out $scan_width]]
if {$grid_side eq "west"} {
  place_edge $south_pins south [expr {$grid_east + 60}] [expr {$core_x1 - 60}] $pin_layer_vertical
} else {
  place_edge $south_pins south [expr {$core_x0 + 60}] [expr {$grid_x0 - $macro_halo - 60}] $pin_layer_vertical
}

# every port on an edge
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no place on an edge"
}

save_stage 1_floorplan

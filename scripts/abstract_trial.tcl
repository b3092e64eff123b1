source [file join [file dirname [info script]] .. flow settings.tcl]

set abstract [setting TRIAL_LEF $project/build/views/$design.lef]
set trial_dir [setting TRIAL_DIR $project/build/trial]
set step [setting TRIAL_STEP route]
set top ${design}_trial
set instance u_block

# The block stands this far inside the trial's die on every side, a whole number of Metal2 and Metal3
# track pitches (0.48 and 0.42 um), so that the block's pins stay on the top's tracks.
set margin 151.2
set port_layers {west Metal3 east Metal3 south Metal2}
set signal_layers {Metal2 Metal3 Metal4 Metal5}

# chip straps over the block, as the integration notes give them
set strap_layer TopMetal2
set strap_width 12.5
set strap_pitch 100.0
set vdd_first 50.0

proc side_of {box outline} {
  lassign $outline x0 y0 x1 y1
  if {[$box xMin] <= $x0} {
    return west
  }
  if {[$box xMax] >= $x1} {
    return east
  }
  if {[$box yMin] <= $y0} {
    return south
  }
  return north
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# metal of a net's wire as {layer x0 y0 x1 y1} boxes, one group for each shape, so that a via joins its layers
proc wire_groups {wire} {
  set groups {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend groups [list [concat [[$shape getTechLayer] getName] [box_list $shape]]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set group {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend group [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
    lappend groups $group
  }
  return $groups
}

# Whether the wire joins two pin boxes: the groups that touch one another are merged from the first pin on.
proc joins {groups from to} {
  set reached [list $from]
  set left $groups
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach group $left {
      set touched 0
      foreach box $group {
        foreach known $reached {
          if {[lindex $box 0] eq [lindex $known 0] && [overlaps [lrange $box 1 end] [lrange $known 1 end]]} {
            set touched 1
            break
          }
        }
        if {$touched} {
          break
        }
      }
      if {$touched} {
        lappend reached {*}$group
        set grown 1
      } else {
        lappend rest $group
      }
    }
    set left $rest
  }
  foreach known $reached {
    if {[lindex $known 0] eq [lindex $to 0] && [overlaps [lrange $known 1 end] [lrange $to 1 end]]} {
      return 1
    }
  }
  return 0
}

proc pin_box {pins transform} {
  foreach pin $pins {
    set boxes [expr {[$pin getTypeName] eq "dbBPin" ? [$pin getBoxes] : [$pin getGeometry]}]
    foreach box $boxes {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      if {$transform ne ""} {
        $transform apply $rect
      }
      return [concat [[$box getTechLayer] getName] [box_list $rect]]
    }
  }
  error "a pin without a shape"
}

# violations of a rule report, and the nets that they touch
proc read_violations {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set nets [lsort -unique [lmap {match net} [regexp -all -inline {net:(\S+)} $text] {set net}]]
  list [regexp -all -line {^\s*violation type} $text] $nets
}

if {$step eq "close"} {
  # A copy of the abstract in which one pin's layer is obstructed over the pin and the 20 um in front of it.
  set pin [setting TRIAL_CLOSED_PIN {pkt_data[40]}]
  set closed [setting TRIAL_CLOSED_LEF $trial_dir/${design}_closed.lef]
  set file [open $abstract]
  set text [read $file]
  close $file
  set start [string first "\n  PIN $pin\n" $text]
  set end [string first "\n  END $pin\n" $text $start]
  if {$start < 0 || $end < 0
      || ![regexp {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $text $start $end] -> layer x0 y0 x1 y1]} {
    error "$abstract has no shape of pin $pin"
  }
  regexp {\n\s*SIZE (\S+) BY (\S+) ;} $text -> width height
  set reach 20.0
  set side 1.0
  if {$x0 <= 0} {
    set cover [list [expr {$x0 - $reach}] [expr {$y0 - $side}] [expr {$x1 + $side}] [expr {$y1 + $side}]]
  } elseif {$x1 >= $width} {
    set cover [list [expr {$x0 - $side}] [expr {$y0 - $side}] [expr {$x1 + $reach}] [expr {$y1 + $side}]]
  } else {
    set cover [list [expr {$x0 - $side}] [expr {$y0 - $reach}] [expr {$x1 + $side}] [expr {$y1 + $side}]]
  }
  set obstruction "    LAYER $layer ;\n     RECT  [join [lmap value $cover {format %.3f $value}]] ;"
  if {![regsub {\n  OBS\n} $text "\n  OBS\n$obstruction\n" text]} {
    error "$abstract has no obstructions"
  }
  file mkdir [file dirname $closed]
  set file [open $closed w]
  puts -nonewline $file $text
  close $file
  puts "trial: $closed closes $pin on $layer over $cover"
  exit 0
}

if {$step eq "picture"} {
  read_lef $tech_lef
  read_lef $abstract
  read_def $trial_dir/$top.def
  save_image -resolution 2.0 $trial_dir/$top.png
  puts "trial: picture $trial_dir/$top.png"
  exit 0
}

set start [clock seconds]
file mkdir $trial_dir
read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design"
}

# top netlist, one port for each signal pin of the block
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction high
      set high [expr {max($high, $bit)}]
    } else {
      set high $bit
    }
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set declarations {}
set connections {}
dict for {name entry} $buses {
  lassign $entry direction high
  if {$high < 0} {
    lappend declarations "  $direction $name;"
  } else {
    lappend declarations "  $direction \[$high:0\] $name;"
  }
  lappend connections "    .$name\($name\)"
}
set netlist $trial_dir/$top.v
set file [open $netlist w]
puts $file "module $top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design $instance (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design $top

# die and block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]

# one VDD and one VSS strap for each pitch whose VSS strap still lies over the block
set strap_count 0
while {$vdd_first + $strap_pitch / 2 + $strap_count * $strap_pitch < $block_height} {
  incr strap_count
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]

# The trial holds no cells, so the rows go.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
place_inst -name $instance -origin [list $margin $margin] -orientation R0 -status FIXED
set inst [$block findInst $instance]
set outline [box_list [$inst getBBox]]
set transform [odb::dbTransform]
$transform setOrient R0
$transform setOffset [odb::Point [lindex $outline 0] [lindex $outline 1]]

# chip straps on TopMetal2, with vias onto the block's TopMetal1 straps of the same net
add_global_connection -net VDD -inst_pattern $instance -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern $instance -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $vdd_first \
  -starts_with POWER -number_of_straps $strap_count -extend_to_boundary
define_pdn_grid -macro -name block -instances $instance -grid_over_boundary
add_pdn_connect -grid block -layers [list TopMetal1 $strap_layer]
pdngen

# ports on the die edge facing each pin, at the pin's own position
set pins 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  set side [side_of $box $outline]
  if {![dict exists $port_layers $side]} {
    error "[$mterm getName] lies on the $side edge, which has no port layer"
  }
  set layer [dict get $port_layers $side]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set depth [expr {double(max([$box dx], [$box dy])) / $dbu}]
  set width [expr {double(min([$box dx], [$box dy])) / $dbu}]
  switch $side {
    west {
      set location [list [expr {$depth / 2}] $y]
      set size [list $depth $width]
    }
    east {
      set location [list [expr {$die_width - $depth / 2}] $y]
      set size [list $depth $width]
    }
    south {
      set location [list $x [expr {$depth / 2}]]
      set size [list $width $depth]
    }
  }
  place_pin -pin_name [$mterm getName] -layer $layer -location $location -pin_size $size
  incr pins
}
puts "trial: $pins ports, block at ($margin, $margin) R0"

# routing
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
global_route -congestion_report_file $trial_dir/congestion.rpt -verbose
detailed_route -output_drc $trial_dir/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
write_db $trial_dir/$top.odb
write_def $trial_dir/$top.def
report_wire_length -summary -detailed_route

# straps and their vias
set faults {}
set straps 0
set vias 0
set crossings 0
foreach {net first} [list VDD $vdd_first VSS [expr {$vdd_first + $strap_pitch / 2}]] {
  set centres {}
  set strap_boxes {}
  set net_vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr net_vias
      } elseif {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend centres [expr {(([$box yMin] + [$box yMax]) / 2.0 - [lindex $outline 1]) / $dbu}]
        lappend strap_boxes [box_list $box]
        if {abs([$box getDY] - $strap_width * $dbu) > 1 || [$box xMin] > [lindex $outline 0] || [$box xMax] < [lindex $outline 2]} {
          lappend faults "a $net strap is not $strap_width um wide across the block"
        }
      }
    }
  }
  set expected {}
  for {set index 0} {$index < $strap_count} {incr index} {
    lappend expected [expr {$first + $index * $strap_pitch}]
  }
  foreach centre [lsort -real $centres] place $expected {
    if {$centre eq "" || $place eq "" || abs($centre - $place) > 0.001} {
      lappend faults "$net straps at [lsort -real $centres] um, not at $expected"
      break
    }
  }
  set mterm [$master findMTerm $net]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      foreach strap $strap_boxes {
        if {[overlaps [box_list $rect] $strap]} {
          incr crossings
        }
      }
    }
  }
  incr straps [llength $centres]
  incr vias $net_vias
}
if {$vias != $crossings} {
  lappend faults "$vias vias on $crossings crossings of the straps with the block's TopMetal1 straps"
}

# every net joins its port and the block's pin
set routed 0
set unreached {}
set length 0
set order {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set port [pin_box [$bterm getBPins] ""]
  set pin [pin_box [[$iterm getMTerm] getMPins] $transform]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unreached [$bterm getName]
    continue
  }
  incr routed
  incr length [$wire getLength]
  if {![joins [wire_groups $wire] $port $pin]} {
    lappend unreached [$bterm getName]
  }
  lassign $port layer x0 y0 x1 y1
  lassign $pin pin_layer u0 v0 u1 v1
  set side [side_of [$iterm getBBox] $outline]
  if {$layer ne $pin_layer || $layer ne [dict get $port_layers $side]} {
    lappend faults "[$bterm getName] has its port on $layer and its pin on $pin_layer"
  }
  dict lappend order $side [list [$bterm getName] [expr {$side eq "south" ? $x0 : $y0}] [expr {$side eq "south" ? $u0 : $v0}]]
}
dict for {side entries} $order {
  set by_port [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}]
  set by_pin [lmap entry [lsort -integer -index 2 $entries] {lindex $entry 0}]
  if {$by_port ne $by_pin} {
    lappend faults "the $side ports are not in the order of the block's pins"
  }
}
set wiring_faults [check_wiring -verbose]

# router, a fresh rule check and antennas
lassign [read_violations $trial_dir/route_drc.rpt] router_violations router_nets
drt::check_drc -output_file $trial_dir/check_drc.rpt
lassign [read_violations $trial_dir/check_drc.rpt] check_violations check_nets
set violating [lsort -unique [concat $router_nets $check_nets]]
set antenna_violations [check_antennas -verbose -report_file $trial_dir/antenna.rpt]
set file [open $trial_dir/antenna.rpt]
set ratios [regexp -all -inline {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Cumulative area\)} [read $file]]
close $file
set worst_ratio [tcl::mathfunc::max 0 {*}[lmap {match ratio} $ratios {set ratio}]]

set result [expr {$routed == $pins && ![llength $unreached] && !$wiring_faults && !$router_violations \
  && !$check_violations && !$antenna_violations && ![llength $faults] ? "PASS" : "FAIL"}]
foreach fault $faults {
  puts "trial: $fault"
}
if {[llength $violating]} {
  puts "trial: violations on [join $violating {, }]"
}
if {[llength $unreached]} {
  puts "trial: unreached [join $unreached {, }]"
}
puts [format "trial: die %.2f x %.2f um, %d straps on %s with %d vias on %d crossings" $die_width $die_height \
  $straps $strap_layer $vias $crossings]
puts [format "trial: %s, %d of %d nets routed, %.0f um of wire, %d unreached pins, %d wiring faults, %d router violations, %d check violations, %d antenna violations (worst cumulative area ratio %.1f), %d s" \
  $result $routed $pins [expr {double($length) / $dbu}] [llength $unreached] $wiring_faults $router_violations \
  $check_violations $antenna_violations $worst_ratio [expr {[clock seconds] - $start}]]
exit [expr {$result eq "PASS" ? 0 : 1}]

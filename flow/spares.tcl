# Spare cell groups for metal-only changes, placed and fixed before global placement, so that the placer
# and every later stage leave them where they stand. Needs sites.tcl with its rows read.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# keep-outs
# The rows beside each grid macro's pins belong to its capture flops and their wires, and a strip along
# each core edge to the port buffers and registers.
set pin_side [expr {round($spare_pin_keepout * $dbu)}]
set edge [expr {round($spare_edge_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $grid_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    site_keepout [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_side}] $row_height
  } else {
    site_keepout [$box xMin] [expr {[$box yMin] - $pin_side}] [$box xMax] [$box yMin] $row_height
  }
}
site_keepout [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax] $row_height
site_keepout [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax] $row_height
site_keepout [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}] $row_height
site_keepout [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax] $row_height

# group anchors on a regular pitch over the core
set columns [expr {round([$core dx] / ($spare_pitch_x * $dbu))}]
set rows [expr {round([$core dy] / ($spare_pitch_y * $dbu))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]

# The group nearest the sensor link's clock pin clocks its flop from that clock.
set sensor_pin [[$block findBTerm $spare_sensor_clock] getBBox]
set sensor_group {}
set sensor_distance {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
    set distance [expr {abs($x - [$sensor_pin xCenter]) + abs($y - [$sensor_pin yCenter])}]
    if {$sensor_distance eq "" || $distance < $sensor_distance} {
      set sensor_distance $distance
      set sensor_group [list $column $row]
    }
  }
}

proc spare_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# groups
# Each cell is set in the free place nearest to its group's anchor, ties first. An anchor over a macro or
# a keep-out so takes the nearest free rows beside it. Every input is tied low, but the flop's reset,
# which is tied high so that the flop shifts with its chain.
set db [ord::get_db]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] \
  $spare_sensor_clock [[$block findBTerm $spare_sensor_clock] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set spares {}
set groups 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set group [format "spare_c%02dr%d" $column $row]
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
    set low [spare_net ${group}_low]
    set high [spare_net ${group}_high]
    set clock [expr {[list $column $row] eq $sensor_group ? $spare_sensor_clock : "clk"}]
    set cells [list tielo sg13g2_tielo tiehi sg13g2_tiehi]
    foreach {master count} $spare_group_cells {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [regsub {^sg13g2_} $master {}]_$index $master
      }
    }
    foreach {kind master_name} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      set place [site_near $x $y [$master getWidth] $site_width]
      if {![llength $place]} {
        error "no place for $group $kind"
      }
      lassign $place cell_x cell_y orient
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      site_take $cell_x [expr {$cell_x + [$master getWidth]}] $cell_y
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master_name eq "sg13g2_tielo" && $pin eq "L_LO"} {
          $iterm connect $low
        } elseif {$master_name eq "sg13g2_tiehi" && $pin eq "L_HI"} {
          $iterm connect $high
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } elseif {$pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$pin eq "SCE"} {
          $iterm connect $scan_enable
        } elseif {$pin eq "SCD" || [$iterm isOutputSignal]} {
          # scan data and outputs stay open for the chains and for the change that takes the cell
        } else {
          $iterm connect $low
        }
      }
      lappend spares $inst
    }
    incr groups
  }
}

# Repairs leave the spares as they are. The flops get the same hold once their clock tree stands,
# because the tree builder refuses sinks that may not be touched.
foreach inst $spares {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d groups on %.1f x %.1f um, %d cells, the flop of %s on %s" $groups \
  [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}] [llength $spares] \
  [format "spare_c%02dr%d" {*}$sensor_group] $spare_sensor_clock]

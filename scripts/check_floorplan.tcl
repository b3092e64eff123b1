set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/scan_trace.tcl
source $flow/read_layout.tcl

set floorplan_def [setting CHECK_FLOORPLAN $layout_dir/2_scan.def]
set layout [setting CHECK_LAYOUT $layout_dir/5_place.odb]
set faults 0

proc fault {message} {
  if {[incr ::faults] <= 40} {
    puts "check_floorplan: $message"
  }
}

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
      lappend bits [list $bit $bterm]
    }
  }
  lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}
}

proc port_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# The floorplan is read from its DEF, whose components are summed with the masters of the layout, because
# one session holds one database.
proc floorplan_area {block path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    error "no die area in $path"
  }
  set die [$block getDieArea]
  if {[list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    error "the die of $path differs from the layout's"
  }
  if {![regexp {\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS} $text -> count components]} {
    error "no components in $path"
  }
  set area 0.0
  set seen 0
  foreach {-> master} [regexp -all -inline {\n\s*- \S+ (\S+)} $components] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "$path names the unknown cell $master"
    }
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
    incr seen
  }
  if {$seen != $count} {
    error "$path declares $count components and lists $seen"
  }
  return $area
}

# flow settings against the targets
# A derivative on an outline of its own names its starting utilization.
set start_utilization [setting CHECK_START_UTILIZATION 0.53]
if {$target_utilization != $start_utilization} {
  fault "the flow aims at $target_utilization utilization, the target is $start_utilization"
}
if {$max_routing_layer ne "Metal5"} {
  fault "signals may route up to $max_routing_layer, the limit is Metal5"
}
set chain_total 0
dict for {root count} $scan_chains {
  incr chain_total $count
}


# routing layers that a net's wire uses
proc wire_layers {wire} {
  set layers {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    dict set layers [[$path cget -layer] getName] 1
    while {[$paths getNextShape $shape]} {
      dict set layers [[$shape cget -layer] getName] 1
    }
  }
  dict keys $layers
}

# Scan sinks that a net reaches past buffers and inverters: scan data pins and scan output ports, each with
# the number of inverters on the way.
proc scan_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst]} {
        lappend sinks [list $iterm $inversions]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set inverting [string match sg13g2_inv* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + $inverting}]]
          }
        }
      }
    }
  }
  return $sinks
}

if {[catch {
  set block [read_layout $layout]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]

  # outline and utilization at the floorplan
  set utilization [expr {[floorplan_area $block $floorplan_def] / (double([$core dx]) * [$core dy])}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "check_floorplan: die %.2f x %.2f um, utilization at the floorplan %.1f%%" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {100 * $utilization}]]
  if {abs($utilization - $start_utilization) > 0.01} {
    fault [format "utilization at the floorplan is %.1f%%, the target is %.1f%% within 1 point" \
      [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
  }
  if {$aspect < 1.9 || $aspect > 2.1} {
    fault [format "the die is %.2f times as wide as tall, the target is 2" $aspect]
  }

  # macros
  set halos {}
  set lower_row {}
  set upper_row {}
  set queue_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fault "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$name is not fixed"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < round($macro_halo * $dbu) || [$halo yMin] < round($macro_halo * $dbu) ||
        [$halo xMax] < round($macro_halo * $dbu) || [$halo yMax] < round($macro_halo * $dbu)} {
      fault "$name has no halo of $macro_halo um on every side"
    } else {
      lappend halos [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    if {$master eq $queue_master} {
      incr queue_count
      if {$orient ne "R0" || [$box yMax] != [$core yMax]} {
        fault "$name is $orient at the top [expr {[$box yMax] / double($dbu)}] um, the queue stands R0 on the north edge with its pins facing south"
      }
    } elseif {$master eq $grid_master} {
      if {$orient ne "MX"} {
        fault "$name is $orient, the grid macros are mirrored (MX) so that their pins face north"
      }
      if {[$box yMin] == [$core yMin]} {
        lappend lower_row $inst
      } else {
        lappend upper_row $inst
      }
    } else {
      fault "$name is an unexpected macro ($master)"
    }
  }
  if {$queue_count != 3 || [llength $lower_row] != 2 || [llength $upper_row] != 2} {
    fault "expected 3 queue macros and the grid as 2 x 2, found $queue_count, [llength $lower_row] on the south edge and [llength $upper_row] above"
  } else {
    set lower_x [lsort -integer [lmap inst $lower_row {[$inst getBBox] xMin}]]
    set upper_x [lsort -integer [lmap inst $upper_row {[$inst getBBox] xMin}]]
    set lower_top [[[lindex $lower_row 0] getBBox] yMax]
    set upper_bottom [[[lindex $upper_row 0] getBBox] yMin]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set block_x [expr {([lindex $lower_x 0] + [lindex $lower_x end] + [[[lindex $lower_row 0] getMaster] getWidth]) / 2}]
    set on_side [expr {$grid_side eq "west" ? [lindex $lower_x end] <= $middle_x : $block_x > $middle_x}]
    if {$lower_x ne $upper_x || !$on_side || $upper_bottom <= $lower_top} {
      fault "the grid macros do not stand as a 2 x 2 block in the south-$grid_side with a channel between the rows"
    }
  }

  # keep-outs
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          fault "[$inst getName] lies inside a macro halo"
        }
      }
    }
  }
  if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells lie inside macro halos"
  }

  # pin sides
  set sides {
    west  {pkt_* rd_*}
    east  {dfl_*}
    south {sns_* clk rst_n scan_en test_mode scan_in* scan_out*}
  }
  set sensor_east 0
  set test_west [$die xMax]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $chip_layer} {
            fault "supply port $name has a shape on $chip_layer"
          }
        }
      }
      continue
    }
    set wanted {}
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set edge [port_edge $block $bterm]
    if {$wanted eq ""} {
      fault "port $name has no side in the floorplan"
    } elseif {$edge ne $wanted} {
      fault "port $name is on the $edge edge, it belongs on the $wanted edge"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < 1 || $level > [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]} {
          fault "port $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    set box [$bterm getBBox]
    if {[string match sns_* $name]} {
      set sensor_east [expr {max($sensor_east, [$box xMax])}]
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
      set test_west [expr {min($test_west, [$box xMin])}]
    }
  }
  if {$test_west <= $sensor_east} {
    fault "the test pins are not all east of the sensor link on the south edge"
  }
  set previous -1
  foreach bterm [bus_bits $block dfl_word] {
    set y [[$bterm getBBox] yMin]
    if {$y <= $previous} {
      fault "[$bterm getName] is not north of the bit below it"
    }
    set previous $y
  }
  if {[llength [bus_bits $block dfl_word]] != 110} {
    fault "dfl_word has [llength [bus_bits $block dfl_word]] bits, not 110"
  }

  # layers
  set chip_level [[[[ord::get_db] getTech] findLayer $chip_layer] getRoutingLevel]
  set top_level [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $chip_layer} {
          fault "supply net [$net getName] has a shape on $chip_layer"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      foreach layer_name [wire_layers $wire] {
        set level [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
        if {$level > $top_level} {
          fault "signal net [$net getName] is routed on $layer_name"
        }
      }
    }
  }

  # scan chains
  set chained {}
  set per_root {}
  for {set index 0} {$index < $chain_total} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fault "scan_in\[$index\] is missing or drives nothing"
      continue
    }
    set sinks [scan_sinks [$scan_in getNet]]
    set roots {}
    set length 0
    set last NULL
    while {1} {
      if {[llength $sinks] != 1} {
        fault "chain $index forks or breaks after [expr {$last eq "NULL" ? "scan_in\[$index\]" : [$last getName]}] ([llength $sinks] scan loads)"
        break
      }
      lassign [lindex $sinks 0] sink inversions
      if {$inversions % 2} {
        fault "chain $index is inverted before [expr {[string match *dbBTerm* $sink] ? [$sink getName] : [[$sink getInst] getName]}]"
      }
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$index\]"} {
          fault "chain $index ends on [$sink getName]"
        }
        break
      }
      set last [$sink getInst]
      if {[dict exists $chained $last]} {
        fault "chain $index meets [$last getName] a second time"
        break
      }
      dict set chained $last $index
      incr length
      dict set roots [clock_root [$last findITerm CLK]] 1
      set output [$last findITerm Q]
      if {[$output getNet] eq "NULL"} {
        fault "chain $index stops at [$last getName], whose Q drives nothing"
        break
      }
      set sinks [scan_sinks [$output getNet]]
    }
    if {[dict size $roots] != 1} {
      fault "chain $index mixes the clocks [dict keys $roots]"
    } else {
      dict incr per_root [lindex [dict keys $roots] 0]
    }
    if {$last ne "NULL" && [first_stage $last [clock_root [$last findITerm CLK]]]} {
      fault "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
    puts "check_floorplan: chain $index, [join [dict keys $roots] {, }], $length flops"
  }
  if {[lsort -stride 2 $per_root] ne [lsort -stride 2 $scan_chains]} {
    fault "chains by clock are {$per_root}, the flow sets {$scan_chains}"
  }
  # scan enable on a buffer tree of its own, to the scan flops and the test pins of the newer clock gates
  set enables 0
  set gate_pins 0
  set tree_cells 0
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        incr tree_cells
        set inverting [string match *inv* $master]
        set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
        lappend nets [list [$output getNet] [expr {$inversions + $inverting}]]
      } elseif {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
        incr enables
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
        incr gate_pins
      } else {
        fault "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan enable"
      }
    }
  }
  puts "check_floorplan: scan_en reaches $enables scan enables and $gate_pins clock gate test pins through $tree_cells buffers and inverters"

  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_flop $inst]} {
      incr flops
      if {![dict exists $chained $inst]} {
        fault "[$inst getName] is on no chain"
      }
    } elseif {[string match sg13g2_*df* $master]} {
      fault "[$inst getName] is a flop without scan ($master)"
    }
  }
  puts "check_floorplan: $flops scan flops, [dict size $chained] on $chain_total chains"
  if {$enables != $flops} {
    fault "scan_en reaches $enables of the $flops scan flops"
  }
} message]} {
  puts "check_floorplan: cannot run: $message"
  exit 2
}

# pins and TopMetal1 straps against a reference layout
# A derivative that takes the slot of an earlier part names that part's routed DEF. Every pin statement
# (net, layer, shapes, place and orientation) and every TopMetal1 strap of the supply nets must be equal.
proc def_pins_and_straps {path} {
  set input [open $path]
  set pins {}
  set straps {}
  set section ""
  set statement ""
  set net ""
  set units ""
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^(PINS|SPECIALNETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (PINS|SPECIALNETS)} $line]} {
      if {$statement ne ""} {
        lappend pins $statement
        set statement ""
      }
      set section ""
      continue
    }
    if {$section eq "PINS"} {
      if {[string match "- *" $line] && $statement ne ""} {
        lappend pins $statement
        set statement ""
      }
      append statement " " [regsub -all {\s+} $line " "]
    } elseif {$section eq "SPECIALNETS"} {
      regexp {^- (\S+)} $line -> net
      if {[regexp {TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> width x0 y0 x1 y1]} {
        lappend straps [list $net $width $x0 $y0 $x1 $y1]
      }
    }
  }
  close $input
  if {$units eq "" || ![llength $pins] || ![llength $straps]} {
    error "$path has no units, pins or TopMetal1 straps"
  }
  return [list $units [lsort $pins] [lsort $straps]]
}

set pin_reference [setting CHECK_PIN_REFERENCE ""]
if {$pin_reference ne ""} {
  if {[catch {
    lassign [def_pins_and_straps $pin_reference] reference_units reference_pins reference_straps
    lassign [def_pins_and_straps [file rootname $layout].def] units pins straps
    if {$units ne $reference_units} {
      fault "DEF units $units differ from the reference's $reference_units"
    }
    set differing 0
    foreach statement $pins {
      if {[lsearch -exact -sorted $reference_pins $statement] < 0} {
        if {[incr differing] <= 5} {
          fault "pin differs from the reference: [string range $statement 0 120]"
        }
      }
    }
    if {[llength $pins] != [llength $reference_pins]} {
      fault "[llength $pins] pins against the reference's [llength $reference_pins]"
    }
    if {$straps ne $reference_straps} {
      fault "TopMetal1 straps differ from the reference ([llength $straps] against [llength $reference_straps])"
    }
    puts "check_floorplan: [llength $pins] pins and [llength $straps] TopMetal1 straps against [file tail $pin_reference], $differing pins differ"
  } message]} {
    puts "check_floorplan: cannot run: $message"
    exit 2
  }
}

if {$faults} {
  puts "check_floorplan: FAIL, $faults faults"
  exit 1
}
puts "check_floorplan: PASS"
exit 0

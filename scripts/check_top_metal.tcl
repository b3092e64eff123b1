set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/read_layout.tcl

set layout [setting CHECK_LAYOUT $layout_dir/$design.def]
set gds [setting CHECK_GDS $layout_dir/$design.gds]
set faults 0

proc fault {message} {
  if {[incr ::faults] <= 40} {
    puts "check_top_metal: $message"
  }
}

proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [via_layers $via]
  }
  list [[$box getTechLayer] getName]
}

# GDS layer numbers of the given layer names, from the stream map
proc stream_layers {names} {
  set numbers {}
  set handle [open $::klayout_map]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)\s+(\d+)\s+\d+} $line -> name purposes number] && $name in $names &&
        [regexp {NET|VIA} $purposes]} {
      dict set numbers $number $name
    }
  }
  close $handle
  if {[dict size $numbers] != [llength $names]} {
    error "$::klayout_map maps [dict size $numbers] of the layers $names"
  }
  return $numbers
}

# LAYER records of every element in a GDS file, counted by layer number
proc gds_layers {path} {
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  set size [string length $data]
  set at 0
  set layers {}
  set ended 0
  while {$at + 4 <= $size} {
    binary scan $data @${at}Sucu length type
    if {$type == 4} {
      set ended 1
      break
    }
    if {$length < 4} {
      error "$path has a record of $length bytes at byte $at"
    }
    if {$type == 13} {
      binary scan $data @[expr {$at + 4}]S layer
      dict incr layers $layer
    }
    incr at $length
  }
  if {!$ended} {
    error "$path ends without ENDLIB"
  }
  return $layers
}

if {[catch {
  set block [read_layout $layout]
  set tech [[ord::get_db] getTech]
  set chip [$tech findLayer $chip_layer]
  if {$chip eq "NULL"} {
    error "the technology has no layer $chip_layer"
  }
  set forbidden [list $chip_layer [[$chip getLowerLayer] getName]]

  # layout: supply and signal wires, vias, ports, fill, obstructions and the cells' own views
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        foreach layer [box_layers $box] {
          if {$layer in $forbidden} {
            fault "supply net [$net getName] has a shape on $layer"
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        incr shapes
        set layers [list [[$shape cget -layer] getName]]
        set geometry [$shape cget -shape]
        if {[$geometry isVia]} {
          set via [$geometry getTechVia]
          if {$via eq "NULL"} {
            set via [$geometry getVia]
          }
          lappend layers {*}[via_layers $via]
        }
        foreach layer $layers {
          if {$layer in $forbidden} {
            fault "net [$net getName] is routed on $layer"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr shapes
        if {[[$box getTechLayer] getName] in $forbidden} {
          fault "port [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $forbidden} {
      fault "a fill shape lies on [[$fill getTechLayer] getName]"
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $forbidden} {
      fault "an obstruction lies on [[[$obstruction getBBox] getTechLayer] getName]"
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $forbidden} {
        fault "cell $name has a shape on [$layer getName]"
      }
    }
  }
  puts "check_top_metal: $layout, $shapes wire and pin shapes, [dict size $masters] cells"

  # GDS: every element of every cell
  if {![file exists $gds]} {
    error "no GDS at $gds"
  }
  set numbers [stream_layers $forbidden]
  set layers [gds_layers $gds]
  if {![dict size $layers]} {
    error "$gds holds no element"
  }
  dict for {number name} $numbers {
    if {[dict exists $layers $number]} {
      fault "$gds has [dict get $layers $number] elements on $name (layer $number)"
    }
  }
  puts "check_top_metal: $gds, [tcl::mathop::+ {*}[dict values $layers]] elements on [dict size $layers] layers"
} message]} {
  puts "check_top_metal: cannot run: $message"
  exit 2
}

if {$faults} {
  puts "check_top_metal: FAIL, $faults shapes on [join $forbidden { or }]"
  exit 1
}
puts "check_top_metal: PASS, nothing on [join $forbidden { or }]"
exit 0

set lef_file $::env(CHECK_LEF)
set def_file $::env(CHECK_DEF)
set layout $::env(CHECK_LAYOUT)
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set chip_layer TopMetal2
set edge_order {dfl_word east}
set faults 0

# sides of the port groups, as in the interface description
proc expected_side {name} {
  if {[regexp {^(pkt_|rd_)} $name]} {
    return west
  }
  if {[regexp {^dfl_} $name]} {
    return east
  }
  return south
}

proc fault {message} {
  incr ::faults
  puts "lef: $message"
}

proc same_rect {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 0.0005} {
      return 0
    }
  }
  return 1
}

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  expr {$x0 >= $u0 - 0.0005 && $y0 >= $v0 - 0.0005 && $x1 <= $u1 + 0.0005 && $y1 <= $v1 + 0.0005}
}

proc side_of {rect width height} {
  lassign $rect x0 y0 x1 y1
  set sides {}
  if {abs($x0) < 0.0005} {
    lappend sides west
  }
  if {abs($x1 - $width) < 0.0005} {
    lappend sides east
  }
  if {abs($y0) < 0.0005} {
    lappend sides south
  }
  if {abs($y1 - $height) < 0.0005} {
    lappend sides north
  }
  return $sides
}

# Whether rectangles cover a box: every strip between neighbouring x edges must be covered from bottom to
# top by the rectangles that span it.
proc covers {rects box} {
  lassign $box bx0 by0 bx1 by1
  set edges [list $bx0 $bx1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 > $bx0 && $x0 < $bx1} {
      lappend edges $x0
    }
    if {$x1 > $bx0 && $x1 < $bx1} {
      lappend edges $x1
    }
  }
  set edges [lsort -real -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left + 0.0005 && $x1 >= $right - 0.0005} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach $by0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach + 0.0005} {
        break
      }
      set reach [expr {max($reach, $y1)}]
    }
    if {$reach < $by1 - 0.0005} {
      return 0
    }
  }
  return 1
}

if {[catch {
  # routed DEF: die, rows, pins and the supply straps
  set input [open $def_file]
  set section {}
  set dbu 0
  set rows {}
  set pins {}
  set straps {}
  set directions {}
  while {[gets $input line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
      continue
    }
    if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
      lappend rows [list $x $y [expr {$x + $count_x * $step_x}]]
      continue
    }
    if {[regexp {^(PINS|SPECIALNETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (PINS|SPECIALNETS)} $line -> ended]} {
      set section {}
      if {$ended eq "SPECIALNETS"} {
        break
      }
      continue
    }
    if {$section eq "PINS"} {
      if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set pin $name
        set shapes {}
        dict set pins $pin {}
        if {[regexp {\+ DIRECTION (\S+)} $line -> direction]} {
          dict set directions $pin $direction
        }
      } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      } elseif {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} {
          error "pin $pin is placed $orient, which this check does not turn"
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          dict lappend pins $pin [list $layer [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]] {expr {double($value) / $dbu}}]]
        }
        set shapes {}
      }
    } elseif {$section eq "SPECIALNETS"} {
      if {[regexp {^\s*- (\S+)} $line -> net]} {
        continue
      }
      if {[regexp "(?:ROUTED|NEW) $supply_layer (\\d+) .*\\( (-?\\d+) (-?\\d+) \\) \\( (\\S+) (\\S+) \\)" $line -> width x0 y0 x1 y1]} {
        if {$x1 eq "*"} {
          set x1 $x0
        }
        if {$y1 eq "*"} {
          set y1 $y0
        }
        set half [expr {$width / 2.0}]
        if {$x0 == $x1} {
          set rect [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
        } else {
          set rect [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
        }
        dict lappend straps $net [lmap value $rect {expr {double($value) / $dbu}}]
      }
    }
  }
  close $input
  if {!$dbu || ![info exists die] || ![llength $rows] || ![dict size $pins]} {
    error "$def_file gives no units, die, rows or pins"
  }
  set row_height [expr {[lindex [lsort -integer -unique [lmap row $rows {lindex $row 1}]] 1] - \
    [lindex [lsort -integer -unique [lmap row $rows {lindex $row 1}]] 0]}]
  set core [lmap value [list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] \
    [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] \
    [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]] {expr {double($value) / $dbu}}]

  # abstract: size, pins and obstructions
  set input [open $lef_file]
  set text [read $input]
  close $input
  if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "$lef_file gives no size"
  }
  set lef_pins {}
  set lef_directions {}
  set uses {}
  set obstructions {}
  set antennas {}
  set block {}
  set layer {}
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN (\S+)$} $line -> name]} {
      set block pin
      set pin $name
      dict set lef_pins $pin {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set block obs
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $block eq "pin" && $name eq $pin} {
      set block {}
    } elseif {[regexp {^\s*END\s*$} $line] && $block eq "obs"} {
      set block {}
    } elseif {[regexp {^\s*USE (\S+) ;} $line -> use] && $block eq "pin"} {
      dict set uses $pin $use
    } elseif {[regexp {^\s*DIRECTION (\S+) ;} $line -> direction] && $block eq "pin"} {
      dict set lef_directions $pin $direction
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA ([0-9.]+) LAYER (\S+) ;} $line -> kind value figure_layer] && $block eq "pin"} {
      dict lappend antennas $pin [list $kind $value $figure_layer]
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;$} $line -> x0 y0 x1 y1]} {
      if {$block eq "pin"} {
        dict lappend lef_pins $pin [list $layer [list $x0 $y0 $x1 $y1]]
      } elseif {$block eq "obs"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      } else {
        error "a shape outside a pin or the obstructions: $line"
      }
    } elseif {![regexp {^\s*($|#|(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|MACRO|FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE|ANTENNA[A-Z]*|PORT|END)\M)} $line]} {
      error "unread line in the abstract: $line"
    }
  }
  if {abs($width - ([lindex $die 2] - [lindex $die 0])) > 0.0005 || abs($height - ([lindex $die 3] - [lindex $die 1])) > 0.0005} {
    fault "the abstract is $width x $height um, the die $die"
  }
  if {[lindex $die 0] != 0 || [lindex $die 1] != 0} {
    error "the die does not start at the origin, which this check assumes"
  }

  # signal pins: place, layer and side
  set signal_count 0
  set east {}
  dict for {pin shapes} $pins {
    if {$pin in {VDD VSS}} {
      continue
    }
    incr signal_count
    if {![dict exists $lef_pins $pin]} {
      fault "$pin is missing from the abstract"
      continue
    }
    if {![dict exists $lef_directions $pin] || ![dict exists $directions $pin]
        || [dict get $lef_directions $pin] ne [dict get $directions $pin]} {
      fault "$pin has direction '[expr {[dict exists $lef_directions $pin] ? [dict get $lef_directions $pin] : {}}]' in the abstract"
    }
    set lef_shapes [dict get $lef_pins $pin]
    if {[llength $lef_shapes] != [llength $shapes]} {
      fault "$pin has [llength $lef_shapes] shapes in the abstract and [llength $shapes] in the layout"
      continue
    }
    foreach shape $shapes lef_shape $lef_shapes {
      lassign $shape layer rect
      lassign $lef_shape lef_layer lef_rect
      if {$layer ne $lef_layer || ![same_rect $rect $lef_rect]} {
        fault "$pin is on $lef_layer at $lef_rect in the abstract, on $layer at $rect in the layout"
      }
      set sides [side_of $lef_rect $width $height]
      if {[expected_side $pin] ni $sides} {
        fault "$pin lies on '$sides', not on the [expected_side $pin] edge"
      }
      if {"east" in $sides} {
        lappend east [list $pin [expr {([lindex $lef_rect 1] + [lindex $lef_rect 3]) / 2}]]
      }
    }
  }
  dict for {pin shapes} $lef_pins {
    if {![dict exists $pins $pin]} {
      fault "$pin is in the abstract but not in the layout"
    }
  }

  # deflection word in bit order, bit 0 southmost on the east edge
  lassign $edge_order bus edge
  set bits {}
  foreach entry $east {
    lassign $entry pin y
    if {[regexp "^$bus\\\[(\\d+)\\\]$" $pin -> bit]} {
      lappend bits [list $bit $y]
    }
  }
  set bits [lsort -integer -index 0 $bits]
  set ordered 1
  foreach lower [lrange $bits 0 end-1] upper [lrange $bits 1 end] {
    if {[lindex $upper 1] <= [lindex $lower 1]} {
      fault "$bus\[[lindex $upper 0]\] at y [lindex $upper 1] is not north of $bus\[[lindex $lower 0]\] at y [lindex $lower 1]"
      set ordered 0
    }
  }
  if {![llength $bits]} {
    fault "no $bus bit lies on the $edge edge"
  } else {
    set southmost [lindex [lsort -real -index 1 $east] 0 0]
    if {$southmost ne "$bus\[0\]"} {
      fault "$southmost, not $bus\[0\], is southmost on the $edge edge"
    }
  }
  puts "lef: $signal_count signal pins as in the layout, [llength $bits] $bus bits on the $edge edge"

  # obstructions over the core on every signal layer
  foreach layer $signal_layers {
    if {![dict exists $obstructions $layer] || ![covers [dict get $obstructions $layer] $core]} {
      fault "the obstructions on $layer do not cover the core $core"
    }
  }
  puts "lef: obstructions cover the core $core on [join $signal_layers {, }]"

  # supply pins as the straps
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $net]} {
      fault "$net is missing from the abstract"
      continue
    }
    if {[dict get $uses $net] ne $use} {
      fault "$net is USE [dict get $uses $net], not $use"
    }
    set rects {}
    foreach shape [dict get $lef_pins $net] {
      lassign $shape layer rect
      if {$layer ne $supply_layer} {
        fault "$net has a shape on $layer"
      }
      lappend rects $rect
    }
    set layout_rects [lmap shape [dict get $pins $net] {lindex $shape 1}]
    set matched 0
    foreach layout_rect $layout_rects {
      foreach rect $rects {
        if {[same_rect $rect $layout_rect]} {
          incr matched
          break
        }
      }
    }
    if {$matched != [llength $layout_rects] || [llength $rects] != [llength $layout_rects]} {
      fault "$net has [llength $rects] shapes in the abstract, [llength $layout_rects] in the layout's pin, $matched alike"
    }
    set strap_count 0
    foreach strap [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
      incr strap_count
      set found 0
      foreach rect $rects {
        if {[inside $strap $rect]} {
          set found 1
          break
        }
      }
      if {!$found} {
        fault "the $net strap at $strap is not a pin shape of the abstract"
      }
    }
    if {!$strap_count} {
      fault "the layout has no $net strap on $supply_layer"
    }
    puts "lef: $net, [llength $rects] shapes on $supply_layer over $strap_count straps"
  }

  # antenna figures against the cells' figures summed over each port net of the routed database
  read_db $layout
  set layout_block [ord::get_db_block]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set ranges {}
  set with_figures 0
  foreach bterm [$layout_block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$bterm getName]
    set sums {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm hasDefaultAntennaModel]} {
        foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
          dict set sums GATE [expr {[dict get $sums GATE] + [lindex $entry 0]}]
        }
      }
      foreach entry [$mterm getDiffArea] {
        dict set sums DIFF [expr {[dict get $sums DIFF] + [lindex $entry 0]}]
      }
    }

    # The figure that holds the whole area stands on the highest layer of the net's wiring, where the last
    # of its cells joins the pin.
    set top_level 0
    set top_layer none
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_layer [$layer getName]
        }
      }
    }

    set figures [expr {[dict exists $antennas $pin] ? [dict get $antennas $pin] : {}}]
    set group "[expected_side $pin] [string tolower [$bterm getIoType]]s"
    if {[llength $figures]} {
      incr with_figures
    } else {
      fault "$pin carries no antenna figure"
    }
    foreach kind {GATE DIFF} {
      set sum [dict get $sums $kind]
      set entries [lsearch -all -inline -index 0 $figures $kind]
      if {$sum == 0} {
        if {[llength $entries]} {
          fault "$pin has ANTENNA${kind}AREA, but its net has no [string tolower $kind] area"
        }
        continue
      }
      if {![llength $entries]} {
        fault "$pin lacks ANTENNA${kind}AREA ([format %.4f $sum] um2 in the layout)"
        continue
      }
      set previous 0.0
      foreach entry [lsort -real -index 1 $entries] {
        lassign $entry kind value layer
        if {$layer ni $signal_layers} {
          fault "$pin has ANTENNA${kind}AREA on $layer"
        }
        if {$value <= $previous} {
          fault "$pin has two ANTENNA${kind}AREA figures of $value um2"
        }
        set previous $value
      }
      lassign [lindex [lsort -real -index 1 $entries] end] kind value layer
      if {abs($value - $sum) > 0.0005} {
        fault "$pin has ANTENNA${kind}AREA $value um2, the layout [format %.4f $sum] um2"
      }
      if {$layer ne $top_layer} {
        fault "$pin has its ANTENNA${kind}AREA on $layer, its net's wiring reaches up to $top_layer"
      }
      set key "$group [string tolower $kind]"
      if {[dict exists $ranges $key]} {
        lassign [dict get $ranges $key] least most layers
        dict set ranges $key [list [expr {min($least, $value)}] [expr {max($most, $value)}] \
          [lsort -unique [concat $layers $layer]]]
      } else {
        dict set ranges $key [list $value $value [list $layer]]
      }
    }
  }
  dict for {key range} $ranges {
    lassign $range least most layers
    lassign $key side direction kind
    puts [format "lef: %s %s, %s area %.4f to %.4f um2 on %s" $side $direction \
      [expr {$kind eq "gate" ? "gate" : "diffusion"}] $least $most [join $layers {, }]]
  }
  puts "lef: antenna figures on $with_figures of $signal_count signal pins"

  # nothing on the chip's layer
  set uses_chip_layer [regexp -all "\\mLAYER $chip_layer\\M" $text]
  if {$uses_chip_layer} {
    fault "the abstract has $uses_chip_layer entries on $chip_layer"
  }
} message]} {
  puts "check_lef: cannot run: $message"
  exit 2
}

if {$faults} {
  puts "check_lef: FAIL, $faults faults"
  exit 1
}
puts "check_lef: PASS"
exit 0

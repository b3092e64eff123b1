set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/read_layout.tcl
source $flow/scan_trace.tcl

set layout [setting CHECK_LAYOUT $layout_dir/$design.odb]
set reach [setting CHECK_SPARE_REACH $spare_reach]
set taken_file [setting CHECK_SPARES_TAKEN ""]
set faults 0

proc fault {message} {
  if {[incr ::faults] <= 40} {
    puts "check_spares: $message"
  }
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : "net [$net getName]"}
}

proc passes_data {inst} {
  regexp {^sg13g2_(buf|dlygate\w*)_} [[$inst getMaster] getName]
}

proc inverts_data {inst} {
  regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

# what drives a pin past buffers, delay cells and inverters: {port name inverters} or {pin iterm inverters}
proc driver_behind {iterm} {
  set inverters 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[inverts_data $inst]} {
      incr inverters
    } elseif {![passes_data $inst]} {
      return [list pin $driver $inverters]
    }
    set iterm [$inst findITerm A]
  }
  return {}
}

# what an output reaches past buffers, delay cells and inverters, in the same form
proc loads_behind {iterm} {
  set ends {}
  set queue [list [list [$iterm getNet] 0]]
  for {set steps 0} {[llength $queue] && $steps < 1000} {incr steps} {
    set queue [lassign $queue entry]
    lassign $entry net inverters
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName] $inverters]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[passes_data $inst] || [inverts_data $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$inverters + [inverts_data $inst]}]]
          }
        }
      } else {
        lappend ends [list pin $load $inverters]
      }
    }
  }
  return $ends
}

proc describe {end} {
  lassign $end type object inverters
  set name [expr {$type eq "port" ? "port $object" : [pin_name $object]}]
  if {$inverters == 1} {
    append name " through an inverter"
  } elseif {$inverters} {
    append name " through $inverters inverters"
  }
  return $name
}

# A scan link ends on a scan port or on the scan data pin of another scan flop, with the chain's polarity.
proc scan_end {end spare port_pattern pin} {
  lassign $end type object inverters
  if {$inverters % 2} {
    return 0
  }
  if {$type eq "port"} {
    return [string match $port_pattern $object]
  }
  set inst [$object getInst]
  expr {$inst ne $spare && [scan_flop $inst] && [[$object getMTerm] getName] eq $pin}
}

# Along one row the distance to the nearest cell of a kind is, between two cell columns, the lower of a
# line rising from the cells to the west and one falling from the cells to the east. Its largest value on
# each stretch lies where the two lines cross, so the row is searched exactly, not at sample points.
proc farthest_in_row {x0 x1 y centres} {
  set cells [lsort -real -index 0 $centres]
  set count [llength $cells]
  set east_least {}
  set least Inf
  foreach cell [lreverse $cells] {
    lassign $cell x cell_y
    set least [expr {min($least, $x + abs($y - $cell_y))}]
    lappend east_least $least
  }
  set east_least [lreverse $east_least]
  lappend east_least Inf

  set breaks [list $x0]
  foreach cell $cells {
    set x [lindex $cell 0]
    if {$x > $x0 && $x < $x1} {
      lappend breaks $x
    }
  }
  lappend breaks $x1

  set west_least Inf
  set west 0
  set east 0
  set worst -1
  set worst_x $x0
  foreach from [lrange $breaks 0 end-1] to [lrange $breaks 1 end] {
    while {$west < $count && [lindex $cells $west 0] <= $from} {
      lassign [lindex $cells $west] x cell_y
      set west_least [expr {min($west_least, abs($y - $cell_y) - $x)}]
      incr west
    }
    while {$east < $count && [lindex $cells $east 0] < $to} {
      incr east
    }
    set falling [lindex $east_least $east]
    set x [expr {min(max(($falling - $west_least) / 2.0, $from), $to)}]
    set distance [expr {min($x + $west_least, $falling - $x)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_x $x
    }
  }
  list $worst $worst_x
}

if {[catch {
  if {![string is double -strict $reach] || $reach <= 0} {
    error "spare reach '$reach' is not a distance"
  }
  if {[file extension $layout] eq ".def"} {
    error "$layout is a DEF, which does not carry dont_touch"
  }
  # spares that a metal-only change has taken: name and master on each line
  set taken {}
  if {$taken_file ne ""} {
    set input [open $taken_file]
    foreach line [split [string trim [read $input]] \n] {
      if {[llength $line] != 2} {
        error "$taken_file: '$line' is not a spare and its master"
      }
      dict set taken {*}$line
    }
    close $input
    if {![dict size $taken]} {
      error "$taken_file names no spare"
    }
  }
  set block [read_layout $layout]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "$layout has no core area"
  }
  if {![llength [$block getRows]]} {
    error "$layout has no placement rows"
  }
  foreach port [list scan_en clk $spare_sensor_clock] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "$layout has no port $port"
    }
  }

  # planned groups
  set columns [expr {round([$core dx] / ($spare_pitch_x * $dbu))}]
  set rows [expr {round([$core dy] / ($spare_pitch_y * $dbu))}]
  if {$columns < 1 || $rows < 1} {
    error "the spare pitch leaves no group on the core"
  }
  set pitch_x [expr {[$core dx] / $columns}]
  set pitch_y [expr {[$core dy] / $rows}]
  set sensor_pin [[$block findBTerm $spare_sensor_clock] getBBox]
  set sensor_group {}
  set sensor_distance {}
  set planned {}
  set group_of {}
  set clock_of {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set group [format "spare_c%02dr%d" $column $row]
      set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
      set distance [expr {abs($x - [$sensor_pin xCenter]) + abs($y - [$sensor_pin yCenter])}]
      if {$sensor_distance eq "" || $distance < $sensor_distance} {
        set sensor_distance $distance
        set sensor_group $group
      }
      dict set clock_of $group clk
      set cells [list ${group}_tielo sg13g2_tielo ${group}_tiehi sg13g2_tiehi]
      foreach {master count} $spare_group_cells {
        for {set index 0} {$index < $count} {incr index} {
          lappend cells ${group}_[regsub {^sg13g2_} $master {}]_$index $master
        }
      }
      foreach {name master} $cells {
        dict set planned $name $master
        dict set group_of $name $group
      }
    }
  }
  dict set clock_of $sensor_group $spare_sensor_clock

  # cells, masters and status
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![dict exists $planned $name]} {
      fault "$name is no cell of the plan"
      continue
    }
    dict set found $name $inst
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $planned $name]} {
      fault "$name is a $master, the plan has a [dict get $planned $name]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
  }
  if {![dict size $found]} {
    error "$layout holds no spare cell"
  }
  dict for {name master} $planned {
    if {![dict exists $found $name]} {
      fault "$name ($master) is missing"
    }
  }

  # A taken spare has the change's connections, and at least one of its inputs is off its tie.
  dict for {name master} $taken {
    if {![dict exists $planned $name] || [dict get $planned $name] ne $master} {
      fault "taken spare $name ($master) is no cell of the plan"
      continue
    }
    if {![dict exists $found $name]} {
      continue
    }
    set tie [dict get $group_of $name]_low
    set used 0
    foreach iterm [[dict get $found $name] getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ni [list $tie [dict get $group_of $name]_high]} {
        set used 1
      }
    }
    if {!$used} {
      fault "taken spare $name has every input on its tie"
    }
  }

  # connections
  dict for {name inst} $found {
    if {[dict exists $taken $name]} {
      continue
    }
    set group [dict get $group_of $name]
    set low ${group}_low
    set high ${group}_high
    set master [[$inst getMaster] getName]
    set flop [scan_flop $inst]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      set net [$iterm getNet]
      set on [expr {$net eq "NULL" ? "" : [$net getName]}]
      set direction [$mterm getIoType]

      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
          fault "[pin_name $iterm] is on [net_name $net], not on a [string tolower [$mterm getSigType]] net"
        }
      } elseif {$master eq "sg13g2_tielo" || $master eq "sg13g2_tiehi"} {
        set want [expr {$master eq "sg13g2_tielo" ? $low : $high}]
        if {$direction ne "OUTPUT" || $on ne $want} {
          fault "[pin_name $iterm] is on [net_name $net], the plan has $want"
        }
      } elseif {!$flop} {
        if {$direction eq "INPUT"} {
          if {$on ne $low} {
            fault "[pin_name $iterm] is on [net_name $net], not on $low"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set others {}
          foreach other [$net getITerms] {
            if {$other ne $iterm} {
              lappend others [pin_name $other]
            }
          }
          foreach bterm [$net getBTerms] {
            lappend others "port [$bterm getName]"
          }
          fault "[pin_name $iterm] is not open: [net_name $net] also reaches [join [lrange $others 0 3] {, }]"
        }
      } elseif {$pin eq "D"} {
        if {$on ne $low} {
          fault "[pin_name $iterm] is on [net_name $net], not on $low"
        }
      } elseif {$pin eq "RESET_B"} {
        if {$on ne $high} {
          fault "[pin_name $iterm] is on [net_name $net], not on $high"
        }
      } elseif {$pin eq "SCE"} {
        set end [driver_behind $iterm]
        if {[lindex $end 0] ne "port" || [lindex $end 1] ne "scan_en" || [lindex $end 2] % 2} {
          fault "[pin_name $iterm] is on [net_name $net], which is not the scan enable"
        }
      } elseif {$pin eq "CLK"} {
        set root [clock_root $iterm]
        set want [dict get $clock_of $group]
        if {$root ne $want} {
          fault "[pin_name $iterm] is on the tree of '$root', the plan has $want"
        }
      } elseif {$pin eq "SCD"} {
        set end [driver_behind $iterm]
        if {![llength $end] || ![scan_end $end $inst {scan_in\[*\]} Q]} {
          fault "[pin_name $iterm] is on [net_name $net], driven by [expr {[llength $end] ? [describe $end] : "nothing"}], not by a scan flop or scan input"
        }
      } elseif {$pin eq "Q"} {
        set ends [loads_behind $iterm]
        if {[llength $ends] != 1 || ![scan_end [lindex $ends 0] $inst {scan_out\[*\]} SCD]} {
          fault "[pin_name $iterm] reaches [expr {[llength $ends] ? [join [lmap end $ends {describe $end}] {, }] : "nothing"}], not one scan flop or scan output"
        }
      } else {
        fault "[pin_name $iterm] is a pin that the plan does not connect"
      }
    }
  }

  # tie nets hold their group alone
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set group [format "spare_c%02dr%d" $column $row]
      foreach name [list ${group}_low ${group}_high] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          fault "net $name is missing"
          continue
        }
        foreach bterm [$net getBTerms] {
          fault "net $name reaches port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
          set owner [[$iterm getInst] getName]
          if {![dict exists $group_of $owner] || [dict get $group_of $owner] ne $group} {
            fault "net $name reaches [pin_name $iterm], which is not a spare of $group"
          }
        }
      }
    }
  }

  # Reach of every kind over the placement rows. The base layers' spares, taken ones too, must reach
  # every row point; the reach that the free ones leave for the next change is reported.
  set limit [expr {$reach * $dbu}]
  set farthest {}
  set remaining {}
  foreach {master count} $spare_group_cells {
    set kind [regsub {^sg13g2_} $master {}]
    foreach scope {all free} {
      set centres {}
      dict for {name inst} $found {
        if {[[$inst getMaster] getName] eq $master && [dict get $planned $name] eq $master && [$inst isPlaced] &&
            ($scope eq "all" || ![dict exists $taken $name])} {
          set box [$inst getBBox]
          lappend centres [list [$box xCenter] [$box yCenter]]
        }
      }
      if {![llength $centres]} {
        if {$scope eq "all"} {
          fault "no $master is placed"
          lappend farthest "$kind none"
        } else {
          lappend remaining "$kind none"
        }
        continue
      }
      set worst {-1 0 0}
      foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yCenter]
        lassign [farthest_in_row [$box xMin] [$box xMax] $y $centres] distance x
        if {$distance > [lindex $worst 0]} {
          set worst [list $distance $x $y]
        }
      }
      lassign $worst distance x y
      if {$scope eq "free"} {
        lappend remaining [format "%s %.1f" $kind [expr {$distance / double($dbu)}]]
        continue
      }
      lappend farthest [format "%s %.1f" $kind [expr {$distance / double($dbu)}]]
      if {$distance > $limit} {
        fault [format "the row point (%.1f, %.1f) is %.1f um from the nearest %s, over %.1f" \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] $master $reach]
      }
    }
  }

  puts [format "check_spares: %s, %d groups, %d of %d cells, farthest row point from each kind (um, limit %.1f): %s" \
    $layout [expr {$columns * $rows}] [dict size $found] [dict size $planned] $reach [join $farthest {, }]]
  if {[dict size $taken]} {
    puts [format "check_spares: %d spares taken by a change, reach that the free ones leave (um): %s" \
      [dict size $taken] [join $remaining {, }]]
  }
} message]} {
  puts "check_spares: cannot run: $message"
  exit 2
}

if {$faults} {
  puts "check_spares: FAIL, $faults faults"
  exit 1
}
puts "check_spares: PASS"
exit 0

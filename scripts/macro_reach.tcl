set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/read_layout.tcl

set layout [setting CHECK_LAYOUT $layout_dir/$design.def]
set limit [setting MACRO_REACH_LIMIT ""]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# flops that a net reaches past buffers and inverters, with the repeaters on the way
proc captures {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst] && $depth < 8} {
      set next [output_iterm $inst]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        foreach pair [captures [$next getNet] [expr {$depth + 1}]] {
          lappend found [list [lindex $pair 0] [expr {[lindex $pair 1] + 1}]]
        }
      }
    } elseif {[[$inst getMaster] findMTerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [list $iterm 0]
    }
  }
  return $found
}

# read data of every macro to its capture flops
if {[catch {
  set block [read_layout $layout]
  set dbu [$block getDefUnits]
  set macros 0
  set farthest 0.0
  set repeated 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set reaches {}
    set most_repeaters 0
    set uncaptured 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [box_center [$iterm getBBox]]
      set sinks [captures [$iterm getNet] 0]
      if {![llength $sinks]} {
        incr uncaptured
        continue
      }
      foreach pair $sinks {
        lassign $pair sink repeaters
        lassign [box_center [$sink getBBox]] x y
        lappend reaches [expr {(abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])) / double($dbu)}]
        set most_repeaters [expr {max($most_repeaters, $repeaters)}]
      }
    }
    if {![llength $reaches]} {
      error "[$inst getName] drives no capture flop"
    }
    set reaches [lsort -real $reaches]
    set farthest [expr {max($farthest, [lindex $reaches end])}]
    set repeated [expr {max($repeated, $most_repeaters)}]
    puts [format "macro reach: %s, %d flops capture its read data, %.1f um median, %.1f um most (pin to flop, x plus y), up to %d repeaters, %d outputs drive no flop" \
      [$inst getName] [llength $reaches] [lindex $reaches [expr {[llength $reaches] / 2}]] [lindex $reaches end] \
      $most_repeaters $uncaptured]
  }
  if {!$macros} {
    error "no macro in $layout"
  }
} message]} {
  puts "macro reach: cannot run: $message"
  exit 2
}

# the worst read of all macros, against the limit where one is given
set verdict PASS
set bound ""
if {$limit ne ""} {
  set bound [format ", limit %.1f um" $limit]
  if {$farthest > $limit} {
    set verdict FAIL
  }
}
puts [format "macro reach: %s, %d macros, read data at most %.1f um from its pin%s, up to %d repeaters" \
  $verdict $macros $farthest $bound $repeated]
if {$verdict ne "PASS"} {
  exit 1
}
exit 0

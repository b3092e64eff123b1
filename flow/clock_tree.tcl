# Clock arrivals are read from the timer as the middle of the early and late arrival of the rising edge,
# as the port budgets count them.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2}
}

# macro clock pins by macro instance
proc macro_clock_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        dict lappend found $inst $iterm
      }
    }
  }
  return $found
}

# Nets of the tree below a clock port, as {net driver inverted}, through buffers and inverters only, so
# that the walk ends at clock gates, registers and macros.
proc clock_tree_nets {block port} {
  set net [[$block findBTerm $port] getNet]
  set found {}
  set queue [list [list $net NULL 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lappend found $entry
    lassign $entry net driver inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
      }
    }
  }
  return $found
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list $x $y
}

# the shortest distance from a point to a pin of the net, in database units
proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# hold into the macros is repaired with the margin of the settings
proc hold_macro_clocks {block} {
  set pins {}
  dict for {inst iterms} [macro_clock_pins $block] {
    foreach iterm $iterms {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set_clock_uncertainty -hold $::macro_hold_uncertainty $pins
  return $pins
}

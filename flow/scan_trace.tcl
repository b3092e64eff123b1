# Clock roots and synchronizer stages are found by walking the netlist, so they hold before and after
# the clock tree and whatever names synthesis gave.

proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the input pin through which a buffer, inverter or clock gate passes its clock or data
proc pass_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|slgcp|lgcp)_} $master]} {
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  return NULL
}

# name of the clock port behind a clock pin, or empty
proc clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set iterm [pass_pin [$driver getInst]]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# the cell that drives a data pin, past buffers
proc data_source {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# A synchronizer's first stage takes its data from a flop of another clock, or, in a reset synchronizer,
# from a tie cell.
proc first_stage {inst root} {
  # the synchronizer wrappers name their first flop, which may sample through a test-mode mux
  if {[regexp {(^|\.)(stage\\?\[0\\?\]|first_stage)} [$inst getName]]} {
    return 1
  }
  set source [data_source [$inst findITerm D]]
  if {$source eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[scan_flop $source] && [clock_root [$source findITerm CLK]] ne $root} {
    return 1
  }
  return 0
}

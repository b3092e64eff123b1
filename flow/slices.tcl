# Registers are told apart by the flop names that synthesis keeps: the path, the register and the index
# of the bit, with any suffix of the synthesis after a '$'. Indexes count from 0, so the width of a
# register is its highest index plus one, also where synthesis dropped constant bits.

proc flop_register {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub {_reg(\[|$)} $name {\1} name
  if {![regexp {^(.*)\[(\d+)\]$} $name -> register bit]} {
    return {}
  }
  return [list $register $bit]
}

proc register_column {register} {
  foreach part [lrange [split $register ./] 0 end-1] {
    foreach {column patterns span} $::slice_columns {
      foreach pattern $patterns {
        if {[string match $pattern $part]} {
          return $column
        }
      }
    }
  }
  return {}
}

proc slice_band {bit width} {
  if {$width <= $::slice_bands} {
    return $bit
  }
  return [expr {$bit * $::slice_bands / $width}]
}

# register name -> column, width, slots, flops and bits, for every sliced register
proc sliced_registers {block} {
  set found {}
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" && ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set parsed [flop_register [$inst getName]]
    if {![llength $parsed]} {
      continue
    }
    lassign $parsed register bit
    set column [register_column $register]
    if {$column eq ""} {
      continue
    }
    dict set columns $register $column
    dict lappend found $register [list $bit $inst]
  }

  set registers {}
  dict for {register pairs} $found {
    set pairs [lsort -integer -index 0 $pairs]
    set width [expr {[lindex $pairs end 0] + 1}]
    if {$width < $::slice_min_width} {
      continue
    }
    set per_band {}
    foreach pair $pairs {
      dict incr per_band [slice_band [lindex $pair 0] $width]
    }
    dict set registers $register [dict create \
      column [dict get $columns $register] width $width \
      slots [tcl::mathfunc::max {*}[dict values $per_band]] \
      bits [lmap pair $pairs {lindex $pair 0}] flops [lmap pair $pairs {lindex $pair 1}]]
  }
  return $registers
}

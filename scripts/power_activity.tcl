# The sign-off's workload gives each pin its activity, a dumped simulation each net. Both are set on every
# connected pin, and the apply procs return the pins annotated and the pins connected.

proc read_pin_activity {path} {
  set file [open $path]
  set found [dict create]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      if {![string is double -strict $density] || ![string is double -strict $duty]} {
        close $file
        error "$path:$number: cannot parse: $line"
      }
      dict set found [string map {\\ {}} $name] [list $density $duty]
    } elseif {![regexp {^(foreach|    |\}|$)} $line]} {
      close $file
      error "$path:$number: cannot parse: [string range $line 0 80]"
    }
  }
  close $file
  if {![dict size $found]} {
    error "$path holds no activity"
  }
  return $found
}

proc read_net_activity {path} {
  set file [open $path]
  set found [dict create]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] \
          || ![string is double -strict [lindex $fields 2]]} {
      close $file
      error "$path:$number: cannot parse: [string range $line 0 80]"
    }
    dict set found [lindex $fields 0] [lrange $fields 1 2]
  }
  close $file
  if {![dict size $found]} {
    error "$path holds no activity"
  }
  return $found
}

# densities are per second, the timer's time unit is ns
proc set_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

proc set_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}

# Clock ports take their activity from the clock, and the pins on their nets from the file.
proc clocked_inputs {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  return $ports
}

proc apply_pin_activity {activity missing_list} {
  upvar $missing_list missing
  set annotated 0
  set total 0
  foreach port [clocked_inputs] {
    incr total
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      set_port_activity $port {*}[dict get $activity $name]
      incr annotated
    } else {
      lappend missing $name
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[$pin net] eq "NULL"} continue
    incr total
    set name [string map {/ .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      set_activity $pin {*}[dict get $activity $name]
      incr annotated
    } else {
      lappend missing $name
    }
  }
  return [list $annotated $total]
}

proc apply_net_activity {activity missing_list} {
  upvar $missing_list missing
  set annotated 0
  set total 0
  foreach port [clocked_inputs] {
    incr total
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      set_port_activity $port {*}[dict get $activity $name]
      incr annotated
    } else {
      lappend missing $name
    }
  }
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set count [llength $pins]
    if {!$count} continue
    incr total $count
    set name [get_full_name $net]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      foreach pin $pins {
        set_activity $pin $density $duty
      }
      incr annotated $count
    } else {
      lappend missing $name
    }
  }
  return [list $annotated $total]
}

set name $env(IR_NAME)
set corner $env(IR_CORNER)
set output $env(IR_DIR)
set corner_volts {slow 1.08 typical 1.20 fast 1.32}
set cell_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "no $what: $path"
  }
}

# feed points of one net from the IR sources of the sign-off configuration
proc read_sources {path net} {
  set file [open $path]
  set inside 0
  set points {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "sources.$net = \["} {
      set inside 1
    } elseif {$inside && $line eq "\]"} {
      break
    } elseif {$inside} {
      if {![regexp {^\["(\S+)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
        close $file
        error "$path: cannot parse: $line"
      }
      lappend points [list $layer $x $y]
    }
  }
  close $file
  if {![llength $points]} {
    error "$path has no sources for $net"
  }
  return $points
}

# own power of each instance from the timer run of the same corner and mode
proc read_instance_power {path} {
  set file [open $path]
  set found [dict create]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]] || [lindex $fields 1] < -1e-9} {
      close $file
      error "$path:$number: cannot parse: [string range $line 0 80]"
    }
    # The kit's antenna diode reports a leakage of a few tenths of a picowatt below zero, which counts as none.
    dict set found [lindex $fields 0] [expr {max(0.0, [lindex $fields 1])}]
  }
  close $file
  if {![dict size $found]} {
    error "$path holds no instance"
  }
  return $found
}

# sheet resistance of each routing layer and resistance of each cut from a technology LEF
proc lef_resistances {path} {
  set file [open $path]
  set layer ""
  set found {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && ![dict exists $found $layer] \
        && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  return $found
}

if {[catch {
  if {![dict exists $corner_volts $corner]} {
    error "unknown corner $corner"
  }
  set volts [dict get $corner_volts $corner]
  need $env(IR_LAYOUT) database
  need $env(IR_INSTANCE_POWER) "instance power"
  need $env(IR_SOURCES) "IR sources"
  file mkdir $output

  define_corners $corner
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
  }
  foreach library $libraries {
    need $library "Liberty of the $corner corner"
    read_liberty -corner $corner $library
  }
  read_db $env(IR_LAYOUT)

  # The database holds the flow platform's layer resistances, which differ from the kit's technology LEF
  # (Metal1 1.37 against 0.135 ohm per square, Via1 2 against 20 ohm), so the kit's values are set.
  set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  need $tech_lef "technology LEF"
  set tech [ord::get_db_tech]
  set resistances [lef_resistances $tech_lef]
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    if {![dict exists $resistances $layer]} {
      error "$tech_lef gives no resistance for $layer"
    }
    [$tech findLayer $layer] setResistance [dict get $resistances $layer]
  }

  # Every instance takes the power that OpenSTA gave it. A placed cell that draws power in the layout
  # tool's own estimate must have a figure, so that no current is left out of the grid.
  set powers [read_instance_power $env(IR_INSTANCE_POWER)]
  set listed [dict size $powers]
  set watts 0.0
  set unlisted {}
  foreach inst [[ord::get_db_block] getInsts] {
    set instance [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $instance]} {
      set power [dict get $powers $instance]
      set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
      set watts [expr {$watts + $power}]
      dict unset powers $instance
    } elseif {[$inst isPlaced]} {
      set cell [get_cells -quiet [$inst getName]]
      if {$cell ne "" && [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] > 0} {
        lappend unlisted $instance
      }
    }
  }
  if {[dict size $powers]} {
    error "[dict size $powers] instances of [file tail $env(IR_INSTANCE_POWER)] are not in the database,\
      first [lindex [dict keys $powers] 0]"
  }
  if {[llength $unlisted]} {
    error "[llength $unlisted] placed cells with power have none in [file tail $env(IR_INSTANCE_POWER)],\
      first [lindex $unlisted 0]"
  }
  puts [format "%s: %d instances set from %s, %.3f mW" $name $listed [file tail $env(IR_INSTANCE_POWER)] \
    [expr {$watts * 1e3}]]

  # The chip's TopMetal2 straps feed the block at each crossing with a TopMetal1 strap of the same net. A
  # source as wide as that strap stands for each via array.
  set strap_width 3.0
  set results {}
  foreach {net level} [list VDD $volts VSS 0.0] {
    set points [read_sources $env(IR_SOURCES) $net]
    set file [open $output/$net.vsrc w]
    foreach point $points {
      lassign $point layer x y
      if {$layer ne "TopMetal1"} {
        error "$net source at ($x, $y) lies on $layer, not on the block's top supply layer"
      }
      puts $file "$x, $y, $strap_width, $level"
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $level -corner $corner
    file delete $output/$net.errors $output/$net.voltage.csv
    analyze_power_grid -net $net -corner $corner -vsrc $output/$net.vsrc -voltage_file $output/$net.voltage.csv \
      -error_file $output/$net.errors
    if {[file exists $output/$net.errors] && [file size $output/$net.errors] > 0} {
      error "$net is not connected, see $output/$net.errors"
    }

    # worst pin of the net, as the drop from its source level
    set file [open $output/$net.voltage.csv]
    gets $file header
    set worst -1.0
    set place {}
    set count 0
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {![string is double -strict $voltage]} {
        close $file
        error "$output/$net.voltage.csv: cannot parse: $line"
      }
      set drop [expr {abs($level - $voltage)}]
      incr count
      if {$drop > $worst} {
        set worst $drop
        set place $fields
      }
    }
    close $file
    if {!$count} {
      error "$output/$net.voltage.csv lists no pin"
    }
    set millivolts [expr {$worst * 1e3}]
    set percent [expr {100.0 * $worst / $volts}]
    lassign $place instance pin layer x y
    set where "$instance/$pin ($layer, $x $y um)"
    dict set results $net [list $millivolts $percent $where]
    puts [format "%s: %s worst drop %.3f mV (%.3f%% of %.2f V) over %d pins and %d sources, at %s" \
      $name $net $millivolts $percent $volts $count [llength $points] $where]
  }

  set limit 3.0
  set over {}
  dict for {net figures} $results {
    if {[lindex $figures 1] > $limit} {
      lappend over $net
    }
  }
  set summary [join [lmap net {VDD VSS} {format "%s %.3f mV (%.3f%%) at %s" $net {*}[dict get $results $net]}] ", "]
  if {[llength $over]} {
    puts "$name: FAIL at $corner ($volts V), $summary, over $limit% on [join $over { and }]"
    exit 1
  }
  puts "$name: PASS at $corner ($volts V), $summary"
} message]} {
  puts "$name: FAIL $message"
  exit 1
}
exit 0

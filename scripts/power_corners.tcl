set corner $env(POWER_CORNER)
set mode $env(POWER_MODE)
set result $env(POWER_RESULT)
set corner_volts {slow 1.08 typical 1.20 fast 1.32}
set cell_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "no $what: $path"
  }
}

proc milliwatts {groups group kind {digits 3}} {
  format %.${digits}f [expr {[dict get $groups $group $kind] * 1e3}]
}

if {[catch {
  package require json
  if {![dict exists $corner_volts $corner]} {
    error "unknown corner $corner"
  }
  set spef $env(POWER_PARASITICS)/[dict get $cell_views $corner].spef
  need $env(POWER_NETLIST) netlist
  need $spef parasitics
  need $env(POWER_ACTIVITY) activity
  need $env(POWER_SDC) constraints
  file delete $env(POWER_INSTANCES)

  # kit views of this corner only
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
  }
  foreach library $libraries {
    need $library "Liberty of the $corner corner"
    read_liberty $library
  }

  read_verilog $env(POWER_NETLIST)
  if {![link_design gedrite_sec]} {
    error "cannot link gedrite_sec from $env(POWER_NETLIST)"
  }
  set_cmd_units -time ns -capacitance pF -resistance kOhm

  # parasitics on every loaded net
  read_spef $spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set short {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "cannot parse the annotation report: $line"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend short $name
    }
  }
  if {[llength $short]} {
    error "[llength $short] loaded nets have no parasitics, first [lindex $short 0]"
  }

  source $env(POWER_SDC)
  set_propagated_clock [all_clocks]

  source [file join [file dirname [info script]] power_activity.tcl]
  set missing {}
  if {[string match *.tcl $env(POWER_ACTIVITY)]} {
    lassign [apply_pin_activity [read_pin_activity $env(POWER_ACTIVITY)] missing] annotated total
  } else {
    lassign [apply_net_activity [read_net_activity $env(POWER_ACTIVITY)] missing] annotated total
  }
  puts "power: $annotated of $total pins annotated from [file tail $env(POWER_ACTIVITY)]"
  if {$annotated < $total} {
    error "[expr {$total - $annotated}] pins or nets without activity, first [lindex $missing 0]"
  }

  report_power -digits 4
  with_output_to_variable text { report_power -digits 6 -format json }
  set groups [json::json2dict $text]
  set row [list $mode $corner [dict get $corner_volts $corner]]
  foreach kind {total internal switching} {
    lappend row [milliwatts $groups Total $kind]
  }
  lappend row [milliwatts $groups Total leakage 4]
  foreach group {Clock Sequential Combinational Macro} {
    lappend row [milliwatts $groups $group total]
  }
  set sum 0.0
  foreach group {Clock Sequential Combinational Macro Pad} {
    set sum [expr {$sum + [dict get $groups $group total]}]
  }
  if {abs($sum - [dict get $groups Total total]) > 1e-4 * [dict get $groups Total total]} {
    error "groups add up to $sum W, the total is [dict get $groups Total total] W"
  }

  # own power of every instance for the IR analysis
  set file [open $env(POWER_INSTANCES) w]
  set instance_sum 0.0
  foreach cell [get_cells *] {
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {![string is double -strict $watts]} {
      close $file
      error "no power for [get_full_name $cell]"
    }
    puts $file "[string map {\\ {}} [get_full_name $cell]]\t$watts"
    set instance_sum [expr {$instance_sum + $watts}]
  }
  close $file
  if {abs($instance_sum - [dict get $groups Total total]) > 1e-4 * [dict get $groups Total total]} {
    error "instances add up to $instance_sum W, the total is [dict get $groups Total total] W"
  }

  set file [open $result w]
  puts $file [join {mode corner volts total_mw internal_mw switching_mw leakage_mw clock_mw sequential_mw
    combinational_mw macro_mw} \t]
  puts $file [join $row \t]
  close $file
  puts "power: [join $row { }]"
} message]} {
  puts "power_corners: FAIL $mode $corner: $message"
  exit 1
}
exit 0

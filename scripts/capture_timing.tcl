set project [file normalize [file join [file dirname [info script]] ..]]
set corner $env(TIMING_CORNER)
set mode $env(TIMING_MODE)
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode_sdc [list func [setting TIMING_FUNC_SDC constraints/func.sdc] shift [setting TIMING_SHIFT_SDC constraints/shift.sdc] \
  capture tests/timing/capture.sdc]
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "no $what: $path"
  }
}

# worst slack of the paths to the given ends, or of a path group; empty where nothing is timed
proc worst {delay args} {
  with_output_to_variable text [list report_checks -path_delay $delay -format end -group_path_count 1 -digits 3 {*}$args]
  set worst {}
  foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pins_named {cells names} {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if {[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}] in $names} {
      lappend found $pin
    }
  }
  return $found
}

if {[catch {
  if {![dict exists $cell_views $corner] || ![dict exists $mode_sdc $mode]} {
    error "unknown corner $corner or mode $mode"
  }
  set spef $env(TIMING_PARASITICS)/[dict get $cell_views $corner].spef
  set sdc [file join $project [dict get $mode_sdc $mode]]
  need $env(TIMING_NETLIST) netlist
  need $spef parasitics
  need $sdc constraints

  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
  }
  foreach library $libraries {
    need $library "Liberty of the $corner corner"
    read_liberty $library
  }
  read_verilog $env(TIMING_NETLIST)
  if {![link_design gedrite_sec]} {
    error "cannot link gedrite_sec"
  }

  # The port budgets count from the clock arrival of the routed tree, so the SDC is read with parasitics,
  # and these are read again after it so that its loads reach every net.
  read_spef $spef
  set clock_tree_built 1
  source $sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
  if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
  }

  # ends of the paths that a capture uses
  set registers [all_registers -edge_triggered]
  set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  set kinds [dict create \
    "functional data into flops (D)" [pins_named $registers D] \
    "scan data into flops (SCD)" [pins_named $registers SCD] \
    "asynchronous resets (RESET_B)" [pins_named $registers RESET_B] \
    "clock gate enables" [pins_named $gates {GATE SCE}] \
    "SRAM inputs" [pins_named $macros {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM B_ADDR B_DIN B_MEN B_WEN B_REN B_BM}] \
    "output ports" [all_outputs]]
  set file [open $env(TIMING_RESULT) w]
  puts $file [join {mode corner kind ends setup_ns hold_ns} \t]
  dict for {kind pins} $kinds {
    if {![llength $pins]} {
      close $file
      error "no ends found for $kind"
    }
    set setup [worst max -to $pins]
    set hold [worst min -to $pins]
    puts $file [join [list $mode $corner $kind [llength $pins] [expr {$setup eq "" ? "-" : $setup}] \
      [expr {$hold eq "" ? "-" : $hold}]] \t]
    puts [format "capture_timing: %s %s, %s (%d ends): setup %s, hold %s" $mode $corner $kind [llength $pins] \
      [expr {$setup eq "" ? "not timed" : $setup}] [expr {$hold eq "" ? "not timed" : $hold}]]
  }

  # register to register alone, without the paths from the ports
  set data_pins [dict get $kinds "functional data into flops (D)"]
  set setup [worst max -from $registers -to $data_pins]
  set hold [worst min -from $registers -to $data_pins]
  puts $file [join [list $mode $corner "flop to flop data (D)" [llength $data_pins] [expr {$setup eq "" ? "-" : $setup}] \
    [expr {$hold eq "" ? "-" : $hold}]] \t]
  puts "capture_timing: $mode $corner, flop to flop data (D): setup $setup, hold $hold"

  # worst of each check
  set setup {}
  set hold {}
  foreach clock {clk sns_clk} {
    lappend setup [worst max -path_group $clock]
    lappend hold [worst min -path_group $clock]
  }
  set figures [dict create \
    setup [lsort -real [lsearch -all -inline -not $setup {}]] \
    hold [lsort -real [lsearch -all -inline -not $hold {}]] \
    recovery [worst max -path_group asynchronous] \
    removal [worst min -path_group asynchronous]]
  # the shift mode holds the resets, so only capture must show every check
  dict for {check slack} $figures {
    set slack [lindex $slack 0]
    if {$slack eq ""} {
      if {$mode eq "capture"} {
        close $file
        error "no $check check in $mode at $corner"
      }
      set slack -
    }
    dict set figures $check $slack
    puts $file [join [list $mode $corner $check - $slack -] \t]
  }
  close $file
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

  set line [join [lmap {check slack} $figures {string cat "$check $slack ns"}] ", "]
  if {[llength [lsearch -all -inline -regexp [dict values $figures] {^-[0-9]}]]} {
    puts "capture_timing: FAIL $mode $corner, $line"
    exit 1
  }
  puts "capture_timing: PASS $mode $corner, $line"
} message]} {
  puts "capture_timing: FAIL $mode $corner: $message"
  exit 1
}
exit 0

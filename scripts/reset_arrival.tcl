set project [file normalize [file join [file dirname [info script]] ..]]
set corner $env(ARRIVAL_CORNER)
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "no $what: $path"
  }
}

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

if {[catch {
  if {![dict exists $cell_views $corner]} {
    error "unknown corner $corner"
  }
  set spef $env(ARRIVAL_PARASITICS)/[dict get $cell_views $corner].spef
  set sdc [file join $project $env(ARRIVAL_SDC)]
  need $env(ARRIVAL_NETLIST) netlist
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
  read_verilog $env(ARRIVAL_NETLIST)
  if {![link_design gedrite_sec]} {
    error "cannot link gedrite_sec"
  }

  read_spef $spef
  set clock_tree_built 1
  source $sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # a shorter period for the check's own bad input
  if {[info exists env(ARRIVAL_PERIOD)] && $env(ARRIVAL_PERIOD) ne ""} {
    create_clock -name clk -period $env(ARRIVAL_PERIOD) [get_ports clk]
    set_propagated_clock [get_clocks clk]
  }

  set sta_recovery_removal_checks_enabled 1

  # the copy's two stages, by their register names or, in a metal revision, by the spares that hold them
  set stage_names {u_queue_reset.first_stage* u_queue_reset.second_stage*}
  if {[info exists env(ARRIVAL_REGISTERS)] && $env(ARRIVAL_REGISTERS) ne ""} {
    need $env(ARRIVAL_REGISTERS) "list of taken spare flops"
    set stage_names {}
    set file [open $env(ARRIVAL_REGISTERS)]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\S+)\s+u_queue_reset\.(first|second)_stage$} $line -> spare]} {
        lappend stage_names $spare
      }
    }
    close $file
  }
  # the flops alone, since a stage's reset tie takes its name
  set stages [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $stage_names]
  if {[llength $stages] != 2} {
    error "found [llength $stages] stages of the queue's reset copy, expected two"
  }
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  set macro_inputs {}
  foreach pin [get_pins -of_objects $macros] {
    if {[get_property $pin direction] eq "input"
        && [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}] in {A_ADDR A_DIN A_MEN A_WEN A_REN B_ADDR B_MEN B_REN}} {
      lappend macro_inputs $pin
    }
  }
  if {[llength $macros] != 7 || ![llength $macro_inputs]} {
    error "found [llength $macros] macros and [llength $macro_inputs] inputs, expected seven macros"
  }
  set cleared {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == RESET_B"] {
    lappend cleared $pin
  }

  # The enables, through the run gate, with the clear arcs off as sign-off times them. Then the clear
  # through the cleared registers to every input: its hold at the edge that launches it must be met, and
  # its late arrival at the next edge is harmless while the enables are low.
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set enables [lsearch -all -inline -regexp [lmap pin $macro_inputs {get_full_name $pin}] {/[AB]_MEN$}]
  if {[llength $enables] != 10} {
    error "found [llength $enables] macro enables, expected ten"
  }
  set sta_preset_clear_arcs_enabled 0
  set gate [worst $delay -from $stages -to [get_pins $enables]]
  set sta_preset_clear_arcs_enabled 1
  set clear [worst $delay -from $stages -through $cleared -to $macro_inputs]
  if {$gate eq "" || $clear eq ""} {
    error "no path from the reset copy to the macro enables or through a cleared register"
  }
  report_checks -path_delay $delay -from $stages -through $cleared -to $macro_inputs -group_path_count 1 \
    -format full_clock_expanded -digits 3
  set judged [expr {$delay eq "max" ? [list $gate] : [list $gate $clear]}]
  set verdict [expr {[tcl::mathfunc::min {*}$judged] < 0 ? "FAIL" : "PASS"}]
  puts [format "reset_arrival: %s %s, run gate to the 10 enables %s %s ns, clear through the registers to the %d inputs %s %s ns%s" \
    $verdict $corner $check $gate [llength $macro_inputs] $check $clear \
    [expr {$delay eq "max" ? " (enables low)" : ""}]]
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  puts "reset_arrival: FAIL $corner: $message"
  exit 1
}
exit 0

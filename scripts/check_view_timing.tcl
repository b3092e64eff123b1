set design gedrite_sec
set views_dir $::env(VIEWS_DIR)
set layout_def $::env(VIEW_DEF)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set part $::env(VIEW_PART)
set report $::env(SIGNOFF_REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set faults 0

# kit corners of the cells and the macros, and the sign-off's name for each
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

# sign-off figures held to 2%
set judged {slow setup fast hold}
set tolerance 0.02

# Ports whose arcs are compared between the flat netlist and the timing model. A model arc may differ
# from the flat figure by 20 ps or 5%, whichever is more.
set probes {
  input pkt_valid clk
  input {pkt_data[0]} clk
  input {pkt_data[95]} clk
  output dfl_valid clk
  output {dfl_word[0]} clk
  output {dfl_word[109]} clk
  input sns_valid sns_clk
  input {sns_data[31]} sns_clk
}
set arc_least 0.020
set arc_share 0.05

proc fault {message} {
  incr ::faults
  puts "views: $message"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc worst_path {args} {
  lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0
}

# setup at an input pin, and clock to output at an output pin, both from the clock edge at the block's
# own clock pin
proc arc_figures {probes} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach {direction port clock} $probes {
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      set path [worst_path -from [get_ports $port] -path_delay max]
      if {$path eq ""} {
        error "no path from $port"
      }
      dict set figures "$port setup" [expr {$period - [get_property $path slack]}]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      foreach side {max min} {
        set path [worst_path -to [get_ports $port] -path_delay $side]
        if {$path eq ""} {
          error "no $side path to $port"
        }
        set point [lindex [get_property $path points] end]
        dict set figures "$port clock to output $side" [get_property $point arrival]
      }
    }
  }
  return $figures
}

# a top with one instance of the block, for the timing model
proc write_wrapper {netlist path} {
  set text [read_text $netlist]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?[^\s;]+;$} $text]
  set names [lmap line $declarations {regsub {;$} [lindex $line end] {}}]
  set file [open $path w]
  puts $file "module ${::design}_top ([join $names {, }]);"
  foreach line $declarations {
    puts $file "  [string trim $line]"
  }
  puts $file "  $::design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
}

if {[catch {
  lassign [dict get $corner_files $corner] cell_corner macro_corner signoff_corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  set sdc $views_dir/constraints/${mode}_$corner.sdc

  switch $part {
    flat {
      read_verilog $views_dir/$design.v
      link_design $design
      read_spef $views_dir/${design}_$corner.spef
    }
    model {
      read_liberty $views_dir/${design}_$corner.lib
      set wrapper $views_dir/logs/${design}_top.v
      write_wrapper $views_dir/$design.v $wrapper
      read_verilog $wrapper
      link_design ${design}_top
    }
    default {
      error "VIEW_PART is $part, not flat or model"
    }
  }

  # constraints, with every message that reading them gives
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fault "[file tail $sdc] does not load: $message"
  }
  set count 0
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      incr count
      fault "[file tail $sdc]: $line"
    }
  }
  puts "views: [file tail $sdc] read on the $part view with $count warnings or errors"

  # worst slack against the sign-off run of the same layout
  if {$part eq "flat"} {
    # A metal revision's report also names its start DEF, so the layout's own entry is taken by its path.
    set text [read_text $report]
    set signed ""
    foreach {match path hash} [regexp -all -inline {"([^"]*\.def)": "([0-9a-f]{64})"} $text] {
      if {[file normalize $path] eq [file normalize $layout_def]} {
        set signed $hash
      }
    }
    if {$signed eq ""} {
      error "the sign-off report names no DEF at [file normalize $layout_def]"
    }
    set actual [lindex [exec sha256sum $layout_def] 0]
    if {$actual ne $signed} {
      fault "the sign-off report is of another DEF than [file tail $layout_def]"
    }
    foreach {kind side} {setup max hold min} {
      set slack [worst_slack -$side]
      set name ${kind}_slack_${mode}_${signoff_corner}_ns
      if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> expected]} {
        error "the sign-off report has no $name"
      }
      set gap [expr {$slack - $expected}]
      set line [format "%s %s %s slack %.4f ns, sign-off %.4f ns, %+.4f ns (%+.1f%%)" \
        $mode $corner $kind $slack $expected $gap [expr {100.0 * $gap / abs($expected)}]]
      if {[dict get $judged $corner] ne $kind} {
        puts "views: $line, not judged"
      } elseif {abs($gap) > $tolerance * abs($expected)} {
        fault "$line, over [expr {100 * $tolerance}]%"
      } else {
        puts "views: $line"
      }
    }
  }

  # arcs of the timing model against the flat netlist
  if {$mode eq "func"} {
    set arcs $views_dir/logs/arcs_$corner.tsv
    # The model's delay arcs are nominal, so the derates of the constraints apply to them as to any cell.
    set figures [arc_figures $probes]
    if {$part eq "flat"} {
      set file [open $arcs w]
      dict for {name value} $figures {
        puts $file "$name\t$value"
      }
      close $file
    } else {
      set flat {}
      foreach line [split [string trim [read_text $arcs]] \n] {
        lassign [split $line \t] name value
        dict set flat $name $value
      }
      dict for {name value} $figures {
        if {![dict exists $flat $name]} {
          fault "the flat run gave no figure for $name"
          continue
        }
        set reference [dict get $flat $name]
        set line [format "%s %s: model %.4f ns, flat %.4f ns, %+.4f ns" $corner $name $value $reference \
          [expr {$value - $reference}]]
        if {abs($value - $reference) > max($arc_least, $arc_share * abs($reference))} {
          fault "$line, over the tolerance"
        } else {
          puts "views: $line"
        }
      }
    }
  }
} message]} {
  puts "views: timing $part $mode $corner cannot run: $message"
  exit 2
}

if {$faults} {
  puts "views: timing $part $mode $corner FAIL, $faults faults"
  exit 1
}
puts "views: timing $part $mode $corner PASS"
exit 0

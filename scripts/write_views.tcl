set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

set layout [setting VIEW_LAYOUT $layout_dir/$design.odb]
set layout_def [setting VIEW_DEF [file rootname $layout].def]
set views_dir [setting VIEWS_DIR $project/build/views]
set step [setting VIEW_STEP layout]
set corner [setting VIEW_CORNER slow]
set mode [setting VIEW_MODE func]
set modes {func shift}
set signoff_timing [setting VIEW_SIGNOFF_TIMING ""]
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set faults 0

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

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc signal_ports {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

proc compare_ports {view found expected} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    fault "$view lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    fault "$view has [llength $extra] ports that the block has not: [lrange $extra 0 9]"
  }
}

proc compare_count {view what found expected} {
  if {$found != $expected} {
    fault "$view holds $found $what, the layout $expected"
  } else {
    puts "views: $view, $found $what as in the layout"
  }
}

# early and late arrival of a clock's rising edge at a register clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival of $clock at $pin"
  }
  return [list $early $late]
}

# The rules hold one model of the wires. Each corner's SPEF scales its capacitance, up at the slow corner
# and down at the fast one, as the sign-off does for maximum and minimum RC.
set capacitance_scale {slow 1.12 fast 0.88}

if {[catch {
  switch $step {
    layout {
      file mkdir $views_dir
      read_db $layout

      # Every layer that the block uses is blocked over the whole die, so the chip routes across it on
      # TopMetal2 alone. The router still reaches each pin on its own layer, because a pin's shape is
      # taken out of its block's obstruction. Each signal pin carries the gate and diffusion areas of
      # its net's cells, the whole area on the highest layer of the net's wiring.
      write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
      write_verilog -remove_cells $fill_cells $views_dir/$design.v
    }
    parasitics {
      # The database is built afresh from the technology LEF and the routed DEF, so the vias keep the
      # LEF's resistance, which the layout stages lower through the wire model that they source.
      foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
        read_lef $lef
      }
      read_def $layout_def
      define_process_corner -ext_model_index 0 nominal
      extract_parasitics -ext_model_file $rc_rules
      write_spef $views_dir/$design.nominal.spef

      foreach corner $corners {
        set input [open $views_dir/$design.nominal.spef]
        set output [open $views_dir/${design}_$corner.spef w]
        set scaled 0
        while {[gets $input line] >= 0} {
          if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"
            set scaled 1
            break
          }
          puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$scaled} {
          error "the extracted SPEF has no *C_UNIT line"
        }
      }
      file delete $views_dir/$design.nominal.spef
    }
    constraints {
      # The project's constraints are read as the sign-off reads them, with port budgets at the mean
      # clock arrival, and written out with each reference register's arrival added to the budgets.
      file mkdir $views_dir/constraints $views_dir/model_constraints $views_dir/logs
      read_libraries [list $corner]
      read_db $layout
      read_spef $views_dir/${design}_$corner.spef
      set ::clock_tree_built 1
      read_sdc [file join [file dirname $sdc_file] $mode.sdc]
      set written $views_dir/logs/${mode}_$corner.written.sdc
      write_sdc -digits 4 $written

      # Where a sign-off run is named, each clock's budgets count from the register that it chose. Its timer
      # and this session can rank two registers within a picosecond of the mean arrival apart, and the
      # budgets then differ by the gap between their arrivals.
      set chosen {}
      if {$signoff_timing ne ""} {
        set effective $signoff_timing/$mode/[dict get $signoff_corners $corner]/effective.sdc
        foreach {line clock pin} [regexp -all -inline -line -- \
            {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} [read_text $effective]] {
          if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin} {
            error "the sign-off counts $clock from two registers, [dict get $chosen $clock] and $pin"
          }
          dict set chosen $clock $pin
        }
      }

      set lines {}
      set arrivals {}
      foreach line [split [read_text $written] \n] {
        if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
          continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command value clock options pin objects]} {
          if {[string match *reference_pin* $line]} {
            error "cannot read the reference pin in: $line"
          }
          lappend lines $line
          continue
        }
        if {[regexp {\-clock_fall|\-rise|\-fall} $options]} {
          error "edge options are not handled: $line"
        }
        if {![dict exists $arrivals $clock]} {
          set reference $pin
          if {$signoff_timing ne ""} {
            if {![dict exists $chosen $clock]} {
              error "the sign-off's constraints name no register for $clock"
            }
            set reference [dict get $chosen $clock]
          }
          lassign [clock_arrival $reference $clock] early late
          dict set arrivals $clock [list $pin $reference $early $late]
        }
        lassign [dict get $arrivals $clock] known reference early late
        if {$known ne $pin} {
          error "$clock has two reference registers, $known and $pin"
        }

        # The arrival is taken as the sign-off's timer takes a reference pin's, late for -max and early for
        # -min, at inputs and outputs alike. It adds to an input's delay and moves an output's capture.
        set side [expr {[string match {*-max*} $options] ? "max" : ([string match {*-min*} $options] ? "min" : "")}]
        if {$side eq ""} {
          error "neither -max nor -min in: $line"
        }
        set shift [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
          set shift [expr {-$shift}]
        }
        lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] %s %s" $command [expr {$value + $shift}] $clock \
          $options $objects]
      }

      set header [list "# mode $mode, $corner corner, on the routed clock tree"]
      dict for {clock arrival} $arrivals {
        lassign $arrival pin reference early late
        lappend header [format "# %s port budgets count from %s, reached at %.4f ns (early) and %.4f ns (late)" \
          $clock $reference $early $late]
      }
      if {![dict size $arrivals]} {
        error "[file tail $sdc_file] gave no port delay with a reference register"
      }
      write_text $views_dir/constraints/${mode}_$corner.sdc [join [concat $header $lines] \n]\n

      # The models are written from a copy without driving cells, because a driver would otherwise enter
      # every input arc.
      if {$mode eq [lindex $modes 0]} {
        set model_lines [lsearch -all -inline -not -regexp $lines {^set_driving_cell\M}]
        write_text $views_dir/model_constraints/${mode}_$corner.sdc [join [concat $header $model_lines] \n]\n
      }
      puts "views: [llength $lines] constraints for $mode at $corner, [dict size $arrivals] clocks"
    }
    slow -
    fast {
      # one corner alone, so that no corner's delays enter the other's model
      set corner $step
      set spef $views_dir/${design}_$corner.spef
      read_libraries [list $corner]
      read_db $layout
      read_spef $spef
      read_sdc $views_dir/model_constraints/[lindex $modes 0]_$corner.sdc
      read_spef $spef
      write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    }
    check {
      read_libraries [list [lindex $corners 0]]
      read_db $layout
      set block [ord::get_db_block]
      set ports [signal_ports $block]

      # abstract
      set text [read_text $views_dir/$design.lef]
      set dbu [$block getDefUnits]
      set die [$block getDieArea]
      set width [expr {double([$die dx]) / $dbu}]
      set height [expr {double([$die dy]) / $dbu}]
      if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height]} {
        fault "$design.lef gives no size"
      } elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        fault "$design.lef is $lef_width x $lef_height um, the die $width x $height um"
      }
      set pins [lmap {line name} [regexp -all -inline -line {^\s*PIN (\S+)$} $text] {set name}]
      compare_ports $design.lef [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]] $ports
      foreach supply {VDD VSS} {
        if {$supply ni $pins} {
          fault "$design.lef has no $supply pin"
        }
      }
      puts [format "views: %s.lef, %.2f x %.2f um, %d pins" $design $width $height [llength $pins]]

      # layout counts
      set instances 0
      set fill 0
      foreach inst [$block getInsts] {
        incr instances
        if {[[$inst getMaster] getName] in $fill_cells} {
          incr fill
        }
      }
      set routed 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          incr routed
        }
      }
      set input [open $layout_def]
      set components -1
      while {[gets $input line] >= 0} {
        if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
          break
        }
      }
      close $input
      compare_count [file tail $layout_def] components $components $instances

      # netlist
      set text [read_text $views_dir/$design.v]
      set declared {}
      foreach {line range high low name} [regexp -all -inline -line \
          {^\s*(?:input|output)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);$} $text] {
        if {$range eq ""} {
          lappend declared $name
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend declared "$name\[$bit\]"
          }
        }
      }
      compare_ports $design.v [lsort $declared] $ports
      set masters {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          lappend masters [$master getName]
        }
      }
      set cells 0
      foreach {line master} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} $text] {
        if {$master in $masters} {
          incr cells
        }
      }
      compare_count $design.v "instances without fill" $cells [expr {$instances - $fill}]
      set filled [regexp -all -line [format {^\s*(%s)\s} [join $fill_cells |]] $text]
      if {$filled} {
        fault "$design.v holds $filled fill cells"
      }
      puts "views: $design.v, [llength $declared] ports"

      # parasitics
      foreach corner $corners {
        set spef ${design}_$corner.spef
        set input [open $views_dir/$spef]
        set section {}
        set spef_ports {}
        set nets 0
        set total 0.0
        set scale {}
        while {[gets $input line] >= 0} {
          regexp {^\*C_UNIT (\S+) PF$} $line -> scale
          if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
            incr nets
            set total [expr {$total + $capacitance}]
            set section nets
          } elseif {[string match {\*PORTS*} $line]} {
            set section ports
          } elseif {$section eq "ports" && [regexp {^(\S+) [IOB]} $line -> name]} {
            lappend spef_ports $name
          }
        }
        close $input
        compare_ports $spef [lsort $spef_ports] $ports
        compare_count $spef "routed nets" $nets $routed
        if {![string is double -strict $scale] || $scale != [dict get $capacitance_scale $corner]} {
          fault "$spef counts capacitance in units of '$scale' pF, not [dict get $capacitance_scale $corner]"
          set scale 1.0
        }
        if {$nets} {
          puts [format "views: %s, %.1f pF in all" $spef [expr {$total * $scale}]]
        }
      }

      # constraints
      foreach mode $modes {
        foreach corner $corners {
          set name ${mode}_$corner.sdc
          if {![file exists $views_dir/constraints/$name]} {
            fault "constraints/$name is missing"
            continue
          }
          set text [read_text $views_dir/constraints/$name]
          foreach pattern {{^\s*source\M} {reference_pin} {at_mean_arrival}} {
            if {[regexp -line $pattern [regsub -all -line {^#.*$} $text {}]]} {
              fault "constraints/$name still holds '$pattern'"
            }
          }
        }
      }

      # timing models
      set model_text {}
      foreach file [glob $views_dir/model_constraints/*.sdc] {
        append model_text [read_text $file]
      }
      if {[regexp {\mset_driving_cell\M} $model_text]} {
        fault "the models' constraints still set a driving cell"
      }
      read_sdc $views_dir/model_constraints/[lindex $modes 0]_[lindex $corners 0].sdc
      foreach corner $corners {
        set liberty ${design}_$corner.lib
        set text [read_text $views_dir/$liberty]
        set pins [lmap {line name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {set name}]
        compare_ports $liberty [lsort $pins] $ports
        foreach clock [all_clocks] {
          set name [get_name $clock]
          set start [string first "pin(\"$name\")" $text]
          set end [string first "\n    pin(" $text [expr {$start + 1}]]
          set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
          if {$start < 0 || ![regexp \
              {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $group -> period]} {
            fault "$liberty has no period arc on $name"
            continue
          }
          puts [format "views: %s, %s period %.3f ns, constrained %.3f ns" $liberty $name $period \
            [get_property $clock period]]
          if {$period > [get_property $clock period]} {
            fault "$liberty needs a $name period of $period ns"
          }
        }
        foreach {related count} [list clk [regexp -all {related_pin : "clk"} $text] \
            sns_clk [regexp -all {related_pin : "sns_clk"} $text]] {
          if {!$count} {
            fault "$liberty has no arc referred to $related"
          }
        }
        puts "views: $liberty, [llength $pins] pins"
      }
    }
    default {
      error "VIEW_STEP is $step, not layout, parasitics, constraints, slow, fast or check"
    }
  }
} message]} {
  puts "views: $step cannot run: $message"
  exit 2
}

if {$faults} {
  puts "views: $step FAIL, $faults faults"
  exit 1
}
puts "views: $step PASS"
exit 0

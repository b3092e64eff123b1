set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

set layout [setting VIEW_LAYOUT $layout_dir/$design.odb]
set views_dir [setting VIEWS_DIR $project/build/views]
set step [setting VIEW_STEP layout]
set model_sdc $views_dir/model_constraints/[file tail $sdc_file]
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

# The rules hold one model of the wires. Each corner's SPEF scales its capacitance, up at the slow corner
# and down at the fast one, as the sign-off does for maximum and minimum RC.
set capacitance_scale {slow 1.12 fast 0.88}

if {[catch {
  switch $step {
    layout {
      file mkdir $views_dir
      read_db $layout

      # Every layer that the block uses is blocked over the whole die, so the chip routes across it on
      # TopMetal2 alone.
      write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
      write_verilog -remove_cells $fill_cells $views_dir/$design.v

      # parasitics, one file a corner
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

      # constraints
      # The modes' constraints are handed on as they were signed off. The models are written from a
      # copy without driving cells, because the slow library's driver would otherwise enter every arc
      # of both corners.
      file mkdir $views_dir/constraints $views_dir/model_constraints
      foreach sdc [glob [file dirname $sdc_file]/*.sdc] {
        file copy -force $sdc $views_dir/constraints
        set output [open $views_dir/model_constraints/[file tail $sdc] w]
        foreach line [split [string trimright [read_text $sdc] \n] \n] {
          if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $output $line
          }
        }
        close $output
      }
    }
    slow -
    fast {
      # one corner alone, so that no corner's delays enter the other's model
      set corner $step
      set spef $views_dir/${design}_$corner.spef
      read_libraries [list $corner]
      read_db $layout
      read_spef $spef
      set ::clock_tree_built 1
      read_sdc $model_sdc
      set_propagated_clock [all_clocks]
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
      set fill [regexp -all -line [format {^\s*(%s)\s} [join $fill_cells |]] $text]
      if {$fill} {
        fault "$design.v holds $fill fill cells"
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
        if {![string is double -strict $scale] || $scale != [dict get $capacitance_scale $corner]} {
          fault "$spef counts capacitance in units of '$scale' pF, not [dict get $capacitance_scale $corner]"
          set scale 1.0
        }
        if {!$nets} {
          fault "$spef holds no net"
        } else {
          puts [format "views: %s, %d nets, %.1f pF in all" $spef $nets [expr {$total * $scale}]]
        }
      }

      # timing models
      read_sdc $model_sdc
      set model_text {}
      foreach file [glob $views_dir/model_constraints/*.sdc] {
        append model_text [read_text $file]
      }
      if {[regexp {\mset_driving_cell\M} $model_text]} {
        fault "the models' constraints still set a driving cell"
      }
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
        puts "views: $liberty, [llength $pins] pins"
      }
    }
    default {
      error "VIEW_STEP is $step, not layout, slow, fast or check"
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

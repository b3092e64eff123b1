set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/read_layout.tcl

set layout [setting CHECK_LAYOUT $layout_dir/$design.odb]
set limit $final_utilization
set faults 0

proc fault {message} {
  if {[incr ::faults] <= 20} {
    puts "check_utilization: $message"
  }
}

if {[catch {
  set block [read_layout $layout]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "$layout has no core area"
  }

  # placed cells and macros, without fill, decap and taps
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
        [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$unplaced} {
    fault "$unplaced cells are not placed"
  }
  if {!$cells || $macro_area == 0} {
    error "$layout has $cells placed cells and no macro area"
  }
  set dbu [$block getDefUnits]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "check_utilization: %s, %d cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $layout $cells [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {$core_area / $dbu / $dbu}] [expr {100 * $utilization}]]
  if {$utilization > $limit} {
    fault [format "utilization is %.1f%%, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit}]]
  }
} message]} {
  puts "check_utilization: cannot run: $message"
  exit 2
}

if {$faults} {
  puts "check_utilization: FAIL, $faults faults"
  exit 1
}
puts "check_utilization: PASS"
exit 0

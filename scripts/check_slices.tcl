set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/slices.tcl
source $flow/read_layout.tcl

set layout [setting CHECK_LAYOUT $layout_dir/5_place.odb]
set record_file [setting SLICE_RECORD $layout_dir/slices.tsv]
set faults 0

proc fault {message} {
  puts "check_slices: $message"
  incr ::faults
}

if {[catch {
  set block [read_layout $layout]
  set um [expr {1.0 / [$block getDefUnits]}]
  if {![file exists $record_file]} {
    error "no slice record at $record_file"
  }

  # record of the slice placement
  set bands {}
  set columns {}
  set placed {}
  set handle [open $record_file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      band    { dict set bands [lindex $fields 1] [lrange $fields 2 3] }
      column  { dict set columns [lindex $fields 1] [lrange $fields 2 3] }
      flop    { dict set placed [lindex $fields 1] [lrange $fields 2 end] }
      default { error "unreadable line in $record_file: $line" }
    }
  }
  close $handle
  if {[dict size $bands] != $slice_bands || ![dict size $placed]} {
    error "$record_file holds [dict size $bands] bands and [dict size $placed] flops"
  }

  # every sliced flop in the layout was placed by the slice script
  set registers [sliced_registers $block]
  set found 0
  dict for {register entry} $registers {
    foreach inst [dict get $entry flops] {
      incr found
      if {![dict exists $placed [$inst getName]]} {
        fault "[$inst getName] of $register has no place in the record"
      }
    }
  }

  # in its band and column, at its recorded place, fixed
  dict for {name entry} $placed {
    lassign $entry register bit width band x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "$name is missing"
      continue
    }
    lassign [flop_register $name] own_register own_bit
    set column [register_column $own_register]
    set own_width [expr {[dict exists $registers $own_register] ? [dict get $registers $own_register width] : 0}]
    if {$own_register ne $register || $own_bit != $bit || $own_width != $width || $column eq ""} {
      fault "$name reads as bit $own_bit of $own_register ($own_width bits), the record has bit $bit of $register ($width bits)"
      continue
    }
    if {[slice_band $bit $width] != $band} {
      fault "$name belongs in band [slice_band $bit $width], the record has $band"
    }
    set box [$inst getBBox]
    lassign [dict get $bands $band] low high
    if {[$box yMin] < $low || [$box yMax] > $high} {
      fault [format "%s lies at y %.2f to %.2f um, outside band %d (%.2f to %.2f um)" $name \
        [expr {[$box yMin] * $um}] [expr {[$box yMax] * $um}] $band [expr {$low * $um}] [expr {$high * $um}]]
    }
    lassign [dict get $columns $column] left right
    if {[$box xMin] < $left || [$box xMax] > $right} {
      fault [format "%s lies at x %.2f um, outside the %s column" $name [expr {[$box xMin] * $um}] $column]
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
      fault [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name [expr {$x * $um}] \
        [expr {$y * $um}] $orient [expr {$at_x * $um}] [expr {$at_y * $um}] [$inst getOrient]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "$name is not fixed ([$inst getPlacementStatus])"
    }
  }
  puts "check_slices: $layout, [dict size $registers] registers, $found sliced flops, [dict size $placed] recorded"
} message]} {
  puts "check_slices: cannot run: $message"
  exit 2
}

if {$faults} {
  puts "check_slices: FAIL, $faults exceptions"
  exit 1
}
puts "check_slices: PASS, no exceptions"
exit 0

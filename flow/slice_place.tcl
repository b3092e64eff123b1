source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slices.tcl]

load_stage 3_pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# sliced registers by query
set registers [sliced_registers $block]
if {![dict size $registers]} {
  error "no sliced register found"
}

# band stack, centred in the middle region between the macro rows
set middle_y0 [$core yMin]
set middle_y1 [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $grid_master} {
    set middle_y0 [expr {max($middle_y0, [$box yMax] + $halo)}]
  } elseif {$name eq $queue_master} {
    set middle_y1 [expr {min($middle_y1, [$box yMin] - $halo)}]
  }
}
set band_height [expr {$slice_band_rows * $row_height}]
set stack_height [expr {$slice_bands * $band_height}]
if {$stack_height > $middle_y1 - $middle_y0} {
  error [format "the %d bands (%.1f um) do not fit between the macro rows (%.1f um)" \
    $slice_bands [expr {$stack_height / double($dbu)}] [expr {($middle_y1 - $middle_y0) / double($dbu)}]]
}
set stack_y0 [expr {$middle_y0 + ($middle_y1 - $middle_y0 - $stack_height) / 2}]
set stack_y0 [expr {[$core yMin] + (($stack_y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y [expr {$y / double($::dbu)}] um"
}

# slots
# Every register gets as many slots as it has bits in one band, and keeps them in every band, so that
# its bits stand one above the other. Slots fill the rows of a band first, then step east.
set record [open $layout_dir/slices.tsv w]
for {set band 0} {$band < $slice_bands} {incr band} {
  set y [expr {$stack_y0 + $band * $band_height}]
  puts $record [join [list band $band $y [expr {$y + $band_height}]] \t]
}

set band_counts [lrepeat $slice_bands 0]
foreach {column patterns span} $slice_columns {
  set x0 [expr {[$core xMin] + round([lindex $span 0] * [$core dx] / $site_width) * $site_width}]
  set x1 [expr {[$core xMin] + round([lindex $span 1] * [$core dx] / $site_width) * $site_width}]
  puts $record [join [list column $column $x0 $x1] \t]

  # slot order from west to east: the column's order patterns first, in their order, then the rest by name
  set names {}
  set rest [lsort -dictionary [dict keys [dict filter $registers script {name bits} {
    expr {[dict get $bits column] eq $column}
  }]]]
  foreach pattern [expr {[dict exists $slice_order $column] ? [dict get $slice_order $column] : {}}] {
    lappend names {*}[lsearch -all -inline -glob $rest $pattern]
    set rest [lsearch -all -inline -not -glob $rest $pattern]
  }
  lappend names {*}$rest
  set slots 0
  set widest 0
  foreach name $names {
    dict set registers $name first_slot $slots
    incr slots [dict get $registers $name slots]
    foreach inst [dict get $registers $name flops] {
      set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
  }
  if {!$slots} {
    continue
  }
  set steps [expr {($slots + $slice_band_rows - 1) / $slice_band_rows}]
  set pitch [expr {(($x1 - $x0) / $steps / $site_width) * $site_width}]
  if {$pitch < $widest} {
    error [format "column %s: %d slots a row at %.2f um do not take flops %.2f um wide" \
      $column $steps [expr {$pitch / double($dbu)}] [expr {$widest / double($dbu)}]]
  }

  foreach name $names {
    set width [dict get $registers $name width]
    set used {}
    foreach inst [dict get $registers $name flops] bit [dict get $registers $name bits] {
      set band [slice_band $bit $width]
      dict incr used $band
      set slot [expr {[dict get $registers $name first_slot] + [dict get $used $band] - 1}]
      set x [expr {$x0 + ($slot / $slice_band_rows) * $pitch}]
      set y [expr {$stack_y0 + $band * $band_height + ($slot % $slice_band_rows) * $row_height}]
      set orient [row_orient $y]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lset band_counts $band [expr {[lindex $band_counts $band] + 1}]
      puts $record [join [list flop [$inst getName] $name $bit $width $band $x $y $orient] \t]
    }
  }
  puts [format "slices: column %s, %d registers, %d slots a band, %.2f um apart, x %.1f to %.1f um" \
    $column [llength $names] $slots [expr {$pitch / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
close $record

puts [format "slices: %d registers, %d flops, bands from y %.2f um, %.2f um each" [dict size $registers] \
  [tcl::mathop::+ {*}$band_counts] [expr {$stack_y0 / double($dbu)}] [expr {$band_height / double($dbu)}]]
puts "slices: flops a band, 0 to [expr {$slice_bands - 1}]: $band_counts"

save_stage 4_slices

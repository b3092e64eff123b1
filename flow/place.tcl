source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_stage 4_slices

# cells that repair may not use
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# a tie cell for each tied pin, so that no tie net crosses the die; repair merges neighbours again
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# the reset bypass multiplexers keep their kit cell through every repair
set_dont_touch [get_cells *.u_bypass]

# grid capture flops at their macro pins
# Each flop that takes a grid macro's output is set in the first whole rows beside its pin and fixed
# there. Left to the placer, the capture register is drawn east towards the lanes, and its wires from the
# macros then run the length of the channel and crowd its east mouth.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows that span every grid macro, by their lower edge
set grid_x0 {}
set grid_x1 {}
set grid_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $grid_master} {
    lappend grid_x0 [[$inst getBBox] xMin]
    lappend grid_x1 [[$inst getBBox] xMax]
    lappend grid_macros [list [lindex [$inst getLocation] 0] $inst]
  }
}
set spanning_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [tcl::mathfunc::min {*}$grid_x0] && [$box xMax] >= [tcl::mathfunc::max {*}$grid_x1]} {
    lappend spanning_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set spanning_rows [lsort -integer -index 0 $spanning_rows]

# A mirrored macro has its pins on its north edge and takes the first whole rows above it, one in R0 the
# last whole rows below it.
proc capture_rows_of {inst} {
  set box [$inst getBBox]
  set beside {}
  foreach row $::spanning_rows {
    if {[$inst getOrient] eq "MX" ? [lindex $row 0] >= [$box yMax] : [lindex $row 0] < [$box yMin]} {
      lappend beside $row
    }
  }
  if {[$inst getOrient] eq "MX"} {
    return [lrange $beside 0 [expr {$::capture_rows - 1}]]
  }
  return [lrange $beside end-[expr {$::capture_rows - 1}] end]
}

set cursors {}
foreach row $spanning_rows {
  dict set cursors [lindex $row 0] [lindex $row 1]
}
set captured 0
set captured_flops {}
foreach entry [lsort -integer -index 0 $grid_macros] {
  set inst [lindex $entry 1]
  set rows [capture_rows_of $inst]
  if {[llength $rows] < $capture_rows} {
    error "no $capture_rows rows beside the pins of [$inst getName]"
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" &&
          [string match sg13g2_*df* [[$flop getMaster] getName]]} {
        lappend flops [list [lindex [iterm_location $iterm] 0] $flop]
      }
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set slot [expr {$index % $capture_rows}]
    lassign [lindex $rows $slot] y row_x0 row_x1 orient
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [dict get $cursors $y])}]
    set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    if {$x + $width > $row_x1} {
      error "no room in the grid channel for [$flop getName]"
    }
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict set cursors $y [expr {$x + $width}]
    lappend captured_flops $flop
    incr index
    incr captured
  }
}
puts "grid capture: $captured flops beside their pins"

# grid head register beside the lanes
# Each head flop takes one bit of the grid record from a capture flop and hands it to the lanes' registers
# of one band. A north-row bit's head flop is set just west of the westmost of those registers, in their
# band, so that the north row's wires rise from the capture rows and spread over the bands. A south-row
# bit's head flop is set under those registers, in the free rows east of the grid block at the height of
# its north row, so that the south row's wires leave the channel by its east mouth and fan out below the
# bands. Left to the placer, the whole register stood at the channel's east mouth, where its wires met.
# Fixed at the lanes' entrance, the south row's bits drew their wires through the gap between the macro
# columns, which overflowed. With the grid block under the lanes (grid_side east), the gap lies at the
# lanes' entrance, so a south-row head flop is set as a north-row one, and the south row's wires rise
# through a wider gap straight to their bands.
source [file join [file dirname [info script]] sites.tcl]
site_rows $block
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDefUnits]
set head_gap [expr {round($head_lane_gap * $dbu)}]
set heads 0
set north_row_y0 [tcl::mathfunc::max {*}[lmap entry $grid_macros {[[lindex $entry 1] getBBox] yMin}]]
set north_row_y1 [tcl::mathfunc::max {*}[lmap entry $grid_macros {[[lindex $entry 1] getBBox] yMax}]]
set south_head_y [expr {($north_row_y0 + $north_row_y1) / 2}]
foreach capture $captured_flops {
  set south [expr {[lindex [$capture getLocation] 1] < $north_row_y0}]
  set net [[$capture findITerm Q] getNet]
  foreach load [$net getITerms] {
    set head [$load getInst]
    if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$head getMaster] getName]]} {
      continue
    }
    set lane_x {}
    set lane_y {}
    foreach sink [[[$head findITerm Q] getNet] getITerms] {
      set lane [$sink getInst]
      if {[$sink isInputSignal] && [$lane getPlacementStatus] eq "FIRM" && [string match u_datapath.u_lane* [$lane getName]]} {
        lappend lane_x [lindex [$lane getLocation] 0]
        lappend lane_y [lindex [$lane getLocation] 1]
      }
    }
    if {![llength $lane_y]} {
      continue
    }
    if {$south && $grid_side eq "west"} {
      set y $south_head_y
      set x [lindex [lsort -integer $lane_x] [expr {[llength $lane_x] / 2}]]
    } else {
      set y [lindex [lsort -integer $lane_y] [expr {[llength $lane_y] / 2}]]
      set x [expr {[tcl::mathfunc::min {*}$lane_x] - $head_gap}]
    }
    set place [site_near $x $y [[$head getMaster] getWidth] $site_width]
    if {![llength $place]} {
      error "no place for [$head getName]"
    }
    lassign $place x y orient
    $head setOrient $orient
    $head setLocation $x $y
    $head setPlacementStatus FIRM
    site_take $x [expr {$x + [[$head getMaster] getWidth]}] $y
    incr heads
  }
}
puts "grid head: $heads flops beside the lanes"

# queue capture flops at their macro pins
# A derivative may set each flop that takes a queue macro's read data in the free place nearest to its pin,
# under the macro's halo, and fix it there, as the grid's are.
if {$queue_capture} {
  set halo [expr {round($macro_halo * $dbu)}]
  set queue_captured 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $queue_master} {
      continue
    }
    set y [expr {[[$inst getBBox] yMin] - $halo - $row_height}]
    set flops {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set flop [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" &&
            [string match sg13g2_*df* [[$flop getMaster] getName]] && ![fixed_status $flop]} {
          lappend flops [list [lindex [iterm_location $iterm] 0] $flop]
        }
      }
    }
    foreach entry [lsort -integer -index 0 $flops] {
      lassign $entry pin_x flop
      set place [site_near $pin_x $y [[$flop getMaster] getWidth] $site_width]
      if {![llength $place]} {
        error "no place for [$flop getName] beside [$inst getName]"
      }
      lassign $place x row_y orient
      $flop setOrient $orient
      $flop setLocation $x $row_y
      $flop setPlacementStatus FIRM
      site_take $x [expr {$x + [[$flop getMaster] getWidth]}] $row_y
      incr queue_captured
    }
  }
  puts "queue capture: $queue_captured flops beside their pins"
}

# port registers beside their pins
# Every flop that takes a data input port or drives an output port is set in the free place nearest to its
# pin, inside the port margin, and fixed there. The deflection word then leaves from the east edge in its
# bit order, and the merge logic is drawn towards it.
set core [$block getCoreArea]
set port_margin [expr {round($port_register_margin * $dbu)}]
set clock_ports {clk sns_clk}
set port_registers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]] || [$flop getPlacementStatus] eq "FIRM" ||
        !($pin eq "Q" || $pin eq "D")} {
      continue
    }
    set box [$bterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {min(max([$box xCenter], [$core xMin] + $port_margin + $width / 2), [$core xMax] - $port_margin - $width / 2)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $port_margin), [$core yMax] - $port_margin)}]
    set place [site_near $x $y $width $site_width]
    if {![llength $place]} {
      error "no place for [$flop getName] at [$bterm getName]"
    }
    lassign $place x y orient
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    site_take $x [expr {$x + $width}] $y
    incr port_registers
  }
}
puts "port registers: $port_registers beside their pins"

source [file join [file dirname [info script]] spares.tcl]

# soft blockage over the grid channel
# It keeps global placement from filling the channel with logic that has no pin there, and leaves the
# channel's tracks to the grid's record. It serves global placement alone and is removed after it, so that
# repair and legalization may still use the channel's free rows.
if {$channel_blockage} {
  set channel_y0 [tcl::mathfunc::min {*}[lmap entry $grid_macros {[[lindex $entry 1] getBBox] yMax}]]
  set channel_y1 $north_row_y0
  set channel_x0 [tcl::mathfunc::min {*}[lmap entry $grid_macros {[[lindex $entry 1] getBBox] xMin}]]
  set channel_x1 [tcl::mathfunc::max {*}[lmap entry $grid_macros {[[lindex $entry 1] getBBox] xMax}]]
  set blockage [odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $channel_y1]
  $blockage setSoft
  puts [format "grid channel: soft blockage from %.1f to %.1f um, x %.1f to %.1f um" [expr {$channel_y0 / double($dbu)}] \
    [expr {$channel_y1 / double($dbu)}] [expr {$channel_x0 / double($dbu)}] [expr {$channel_x1 / double($dbu)}]]
}

source [file join [file dirname [info script]] fanout_tree.tcl]
set tree_nets [hold_tree_nets [ord::get_db_block]]

# first placement for the chains and trees, then again on time
# The first pass is driven by wire length alone, because the unbuffered tree nets would take over the
# timing weights.
global_placement -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# The trees stay as built through the timed placement, which would otherwise buffer them again. The timed
# pass looks at the routes and swells the cells of crowded areas.
set tree_parts {}
foreach net $tree_nets {
  lappend tree_parts {*}[build_fanout_tree $net [regsub -all {\W} [$net getName] _]]
}
foreach net $tree_parts {
  $net setDoNotTouch 1
}

# The OR of the shot queue's reset copy keeps its kit cell too, once the core reset's tree has reached it.
set joins [get_cells -quiet *.u_join]
if {[llength $joins]} {
  set_dont_touch $joins
}

set routability_options {}
if {$routability_target ne ""} {
  set routability_options [list -routability_target_rc_metric $routability_target]
}
global_placement -incremental -timing_driven -routability_driven -virtual_cts -density $place_density \
  {*}$routability_options
foreach net $tree_parts {
  $net setDoNotTouch 0
}
if {$channel_blockage} {
  odb::dbBlockage_destroy $blockage
}

# port buffers
# buffer_ports leaves out the clocks and the inputs under case analysis. Those but the clocks get a buffer
# by hand where their loads are not all buffers already, held by dont_touch because repairs remove buffers
# that they did not insert.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports ||
      [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$bterm getName] \
      -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port]
    set_dont_touch $buffer
    puts "port buffer: [$bterm getName]"
  }
}

# Each port buffer is moved to its pin and fixed there once it is legal, because the placer's later
# passes would let it slide along its wire into the core.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    lappend port_buffers $inst
  }
}
puts "port buffers: [llength $port_buffers] at their pins"

set_max_transition $data_slew [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
improve_placement
check_placement -verbose
global_connect

save_stage 5_place

# timing at the slow corner, estimated wires, ideal clocks
estimate_parasitics -placement
set report $layout_dir/5_place.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3

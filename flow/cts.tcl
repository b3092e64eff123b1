source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_stage 5_place
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macro clock pins off the tree
# The tree builder would balance the macros with the registers. Their clock pins are taken off before it
# runs and hung on the tree afterwards, ahead of the registers that capture their outputs.
set macro_pins [macro_clock_pins $block]
set macro_clock_net {}
dict for {inst iterms} $macro_pins {
  foreach iterm $iterms {
    dict set macro_clock_net $inst [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew \
  -max_sink_slew $clock_slew_limit -max_slew $tree_leaf_slew -buf_list $tree_buffers

# clock gates on a clock port
# The tree builder roots its tree below the port but leaves clock gates on the port net, which puts nine
# loads on sns_clk against the kit's limit of eight, so the gates get a buffer of their own.
foreach port_name {clk sns_clk} {
  set port_net [[ord::get_db_block] findNet $port_name]
  set gate_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gate_pins $iterm
    }
  }
  if {[llength [$port_net getITerms]] > $tree_cluster_size && [llength $gate_pins] > 0} {
    set block [ord::get_db_block]
    set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port_name}_gate_buffer]
    set gate_net [odb::dbNet_create $block ${port_name}_gate_clock]
    $gate_net setSigType CLOCK
    lassign [[[lindex $gate_pins 0] getInst] getLocation] gate_x gate_y
    $gate_buffer setLocation $gate_x $gate_y
    $gate_buffer setPlacementStatus PLACED
    [$gate_buffer findITerm A] connect $port_net
    [$gate_buffer findITerm X] connect $gate_net
    foreach iterm $gate_pins {
      $iterm disconnect
      $iterm connect $gate_net
    }
    puts "cts: $port_name, [llength $gate_pins] clock gates moved behind ${port_name}_gate_buffer"
  }
}

# one root buffer on a clock port
# A clock pin of the block drives one buffer. Where the tree builder hangs several buffers on a port's net,
# the chip's driver sees a wire of some hundred um with loads along it, which the Liberty view can give
# only as one pin capacitance and arcs from an ideal edge at the pin: with seven buffers on 540 um of
# sns_clk, the four-lane derivative's model gave the sensor inputs' setup up to 20.5 ps short of the flat
# timing (run r27). A buffer at the pin then drives them, so the port's net is a short wire to one gate. A
# port net with one load is left as it is.
foreach port_name {clk sns_clk} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  set loads [$port_net getITerms]
  if {[llength $loads] <= 1} {
    continue
  }
  set root_master [[ord::get_db] findMaster $port_root_buffer]
  set root [odb::dbInst_create $block $root_master ${port_name}_port_root]
  set root_net [odb::dbNet_create $block ${port_name}_root_clock]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  # the nearest point of the core to the pin, legalized by the next detailed placement
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xCenter] - [$root_master getWidth] / 2, [$core xMin]),
    [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts "cts: $port_name, [llength $loads] buffers moved behind ${port_name}_port_root at the pin"
}
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock buffers
# Macros whose clock pins lie close together share a pair of buffers, fed from the net of their tree whose
# arrival, with the buffers and their wires, comes nearest the registers' mean arrival less the lead. The
# first buffer stands at the net's pin nearest the macros, so that the tree sees one more short load, and
# drives the long wire to the second, which stands at the macro pins and drives them. With one buffer, the
# wire of 596 um round the grid's north row into the channel gave a south-row macro an edge of 152 ps. The
# pair's delay is guessed at first and then measured, for another choice where one missed, and each pair
# keeps the best net found.
set macro_groups {}
dict for {inst iterms} $macro_pins {
  lassign [iterm_location [lindex $iterms 0]] x y
  set joined [$inst getName]
  dict for {group members} $macro_groups {
    lassign [iterm_location [lindex $members 0]] group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= $macro_clock_share * $dbu} {
      set joined $group
      break
    }
  }
  dict lappend macro_groups $joined {*}$iterms
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set driver_master [[ord::get_db] findMaster $macro_pin_buffer]
set wire_delay 0.0002
set macro_buffers {}
dict for {group iterms} $macro_groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set name [string map {. _ \\ {} [ _ ] _} $group]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set driver [odb::dbInst_create $block $driver_master ${name}_driver]
  set feed [odb::dbNet_create $block ${name}_feed]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $feed
  [$driver findITerm A] connect $feed
  [$driver findITerm X] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $driver setLocation [expr {$x - [$driver_master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  dict set macro_buffers $group [dict create buffer $buffer driver $driver \
    clock [dict get $macro_clock_net [[lindex $iterms 0] getInst]] x $x y $y delay 0.2 tried {} best {}]
}
set macro_buffer_names [concat {*}[lmap {group entry} $macro_buffers {
  list [[dict get $entry buffer] getName] [[dict get $entry driver] getName]
}]]

proc connect_source {group net} {
  set entry [dict get $::macro_buffers $group]
  set input [[dict get $entry buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - [dict get $entry x]) + abs($pin_y - [dict get $entry y])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  lassign $nearest distance x y
  [dict get $entry buffer] setLocation $x $y
  [dict get $entry buffer] setPlacementStatus PLACED
  $input connect $net

  # The tree sized the net's driver for its own loads, and the macro buffer's input can slow its edge past
  # the clock slew limit.
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $driver swapMaster [[ord::get_db] findMaster $::macro_source_buffer]
    }
  }
  dict set ::macro_buffers $group source $net
  dict set ::macro_buffers $group source_arrival \
    [rise_arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] [dict get $entry clock] slow]
  dict set ::macro_buffers $group source_distance [expr {$distance / double($::dbu)}]
}

proc choose_source {group} {
  set entry [dict get $::macro_buffers $group]
  set clock [dict get $entry clock]
  set input [[dict get $entry buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set best {}
  foreach candidate [clock_tree_nets $::block $clock] {
    lassign $candidate net driver inverted
    if {$driver eq "NULL" || $inverted || [$net getName] in [dict get $entry tried] ||
        [[$driver getInst] getName] in $::macro_buffer_names} {
      continue
    }
    set distance [expr {[net_distance $net [dict get $entry x] [dict get $entry y]] / double($::dbu)}]
    if {[llength [$net getITerms]] > $::tree_cluster_size || $distance > $::macro_clock_reach} {
      continue
    }
    set arrival [rise_arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] $clock slow]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival + [dict get $entry delay] + $::wire_delay * $distance - $::macro_target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
  }
  if {$best eq ""} {
    error "no net of the $clock tree lies within $::macro_clock_reach um of $group"
  }
  connect_source $group [lindex $best 1]
}

proc macro_arrival {group} {
  set iterm [lindex [dict get $::macro_groups $group] 0]
  rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    [dict get $::macro_buffers $group clock] slow
}

set macro_target [expr {[mean_clock_arrival clk slow] - $macro_clock_aim}]
dict for {group entry} $macro_buffers {
  choose_source $group
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set missed 0
  dict for {group entry} $macro_buffers {
    set arrival [macro_arrival $group]
    set miss [expr {abs($arrival - $macro_target)}]
    puts [format "macro clock: round %d, %s from %s, %.3f ns for %.3f" $round $group \
      [[dict get $entry source] getName] $arrival $macro_target]
    set history [expr {[dict exists $entry history] ? [dict get $entry history] : {}}]
    dict set macro_buffers $group history [linsert $history end [list $miss [dict get $entry source]]]
    if {[dict get $entry best] eq "" || $miss < [lindex [dict get $entry best] 0]} {
      dict set macro_buffers $group best [list $miss [dict get $entry source]]
    }
    if {$miss > $macro_clock_tolerance && $round < 4} {
      incr missed
      dict set macro_buffers $group delay [expr {$arrival - [dict get $entry source_arrival] -
        $wire_delay * [dict get $entry source_distance]}]
      dict set macro_buffers $group tried [concat [dict get $entry tried] [[dict get $entry source] getName]]
      choose_source $group
    }
  }
  if {!$missed} {
    break
  }
}
# Another group may have taken the last free load of a group's best net in a later round, so a group
# goes back to the best net of its rounds that still has room, or stays where it is.
dict for {group entry} $macro_buffers {
  foreach tried [lsort -real -index 0 [dict get $entry history]] {
    set net [lindex $tried 1]
    if {$net eq [dict get $entry source]} {
      break
    }
    if {[llength [$net getITerms]] <= $tree_cluster_size} {
      connect_source $group $net
      break
    }
  }
}
detailed_placement
estimate_parasitics -placement

# clock gate inputs
# The tree builder aims its edges at the registers alone, and an upper net of the tree once gave two clock
# gates 156 ps against the limit of 150. The estimate of these pins came within 6% of the routed slew, so
# a net whose gate sees more than the share below of the limit gets the next larger driver.
set gate_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew <= $gate_slew_share * $clock_slew_limit} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      set size [lsearch $gate_sizes [[[$iterm getInst] getMaster] getName]]
      if {[$iterm isOutputSignal] && $size >= 0 && $size < [llength $gate_sizes] - 1} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$size + 1}]]]
        incr resized
        puts [format "cts: %s sees %.3f ns, %s now drives it" [$inst getName] $slew [lindex $gate_sizes [expr {$size + 1}]]]
      }
    }
  }
  if {!$resized} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# timing with the tree
# Port budgets now count from the tree's mean arrival. The spare flops, sinks of the tree now, are held
# through the repairs like the other spares.
read_constraints
set_dont_touch [get_cells spare_*]
set macro_clock_pins [hold_macro_clocks $block]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

save_stage 6_cts

# tree and timing
estimate_parasitics -placement
set report $layout_dir/6_cts.rpt
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  puts [format "cts: %s, clk registers at %.3f ns on average" $corner $mean]
  foreach pin $macro_clock_pins {
    set arrival [rise_arrival $pin clk $corner]
    puts [format "cts: %s, %s at %.3f ns, %.3f ns ahead" $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
  }
  report_clock_latency -scene $corner -digits 3
  report_clock_skew -scene $corner -digits 3
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_corners cts

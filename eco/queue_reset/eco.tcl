set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow/settings.tcl
source $flow/clock_tree.tcl

set ::clock_tree_built 1
set base_dir [setting ECO_BASE $project/build/eco/late_status/layout]
set plan_only [setting ECO_PLAN_ONLY 0]
read_libraries
read_db $base_dir/$design.odb
read_constraints
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDefUnits]
hold_macro_clocks $block

# reach of a spare of drive 1, and of a spare sg13g2_buf_4 on a long wire
set spare_buffer sg13g2_buf_4
set buffer_reach 1400.0
set fanout_limit 8

# The router reached these spares only by moving the wires of neighbouring nets: the first two buffers in
# metal revision 2, the third beside u_queue.g_staged[2].record[45], the two and2_1 of spare_c03r4 beside
# net7430 and _006848_, and the one of spare_c06r4 that drove a queue macro's B_MEN beside net474.
set blocked_spares {spare_c03r1_buf_4_0 spare_c01r2_buf_4_0 spare_c06r2_buf_4_0 spare_c03r4_and2_1_0
  spare_c03r4_and2_1_1 spare_c06r4_and2_1_1}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# every net of a buffer tree, with its sense against the root
proc tree_of {root} {
  set found [list [list $root 0]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        set entry [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        lappend found $entry
        lappend queue $entry
      }
    }
  }
  return $found
}

proc fanout_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# half the perimeter of the box around the points, in um
proc spread {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc net_point {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  return [center_of [$driver getInst]]
}

proc um {point} {
  return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Loads that the plan moves off a net or puts on it, so that a tap is judged by its fanout after the change.
set load_change [dict create]
proc planned_fanout {net} {
  set change 0
  if {[dict exists $::load_change [$net getName]]} {
    set change [dict get $::load_change [$net getName]]
  }
  return [expr {[fanout_of $net] + $change}]
}
proc change_load {net step} {
  dict incr ::load_change [$net getName] $step
}

# The copy of a signal nearest to a point that can take more loads: a net of its buffer tree with the
# wanted sense and a driving cell, outside the nets that the plan gives to the queue.
proc nearest_tap {root sense point loads} {
  set best ""
  foreach entry [tree_of $root] {
    lassign $entry net inverted
    if {$inverted != $sense || [planned_fanout $net] + $loads > $::fanout_limit ||
        [dict exists $::queue_nets [$net getName]] || [driver_of $net] eq ""} {
      continue
    }
    set length [distance [net_point $net] $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no copy of [$root getName] can take $loads more loads"
  }
  return $best
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# core reset tree
# Its root is the core bypass multiplexer's output. Every asynchronous reset of the shot queue and the
# queue write register hangs on it through buffers alone.
set core_bypass [find_inst u_core_reset_sync.u_bypass]
set core_root [pin_net $core_bypass X]
set core_tree [tree_of $core_root]
set parent [dict create]
set children [dict create]
set sinks [dict create]
set queue_pins {}
foreach entry $core_tree {
  lassign $entry net inverted
  dict set children [$net getName] {}
  dict set sinks [$net getName] {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_buffer $inst]} {
      set output [[lindex [lmap term [signal_iterms $inst] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
      dict lappend children [$net getName] [$output getName]
      dict set parent [$output getName] [$net getName]
      continue
    }
    dict lappend sinks [$net getName] $iterm
    if {[regexp {^(u_queue\.|u_front_end\.queue_write_valid\$)} [$inst getName]]} {
      if {[[$iterm getMTerm] getName] ne "RESET_B" || $inverted} {
        error "[$inst getName]/[[$iterm getMTerm] getName] takes the core reset other than at a RESET_B of its sense"
      }
      lappend queue_pins $iterm
    }
  }
}
if {![llength $queue_pins]} {
  error "no register of the queue on the core reset tree"
}

# A net of the tree whose every sink below it is a reset of the queue moves whole, at its driver's input.
# Of such nets only the highest of each branch is cut, and the queue's registers on the other nets move
# one by one.
set queue_set [dict create]
foreach iterm $queue_pins {
  dict set queue_set [[$iterm getInst] getName] 1
}
set below [dict create]
foreach entry [lreverse $core_tree] {
  set name [[lindex $entry 0] getName]
  set registers [lmap iterm [dict get $sinks $name] {[$iterm getInst] getName}]
  foreach child [dict get $children $name] {
    lappend registers {*}[dict get $below $child]
  }
  dict set below $name $registers
}
set queue_nets [dict create]
foreach entry $core_tree {
  set name [[lindex $entry 0] getName]
  set registers [dict get $below $name]
  if {[llength $registers] && [llength [lmap register $registers {
    expr {[dict exists $queue_set $register] ? [continue] : $register}}]] == 0} {
    dict set queue_nets $name 1
  }
}
set cut_nets {}
foreach entry $core_tree {
  set name [[lindex $entry 0] getName]
  if {[dict exists $queue_nets $name] && !([dict exists $parent $name] && [dict exists $queue_nets [dict get $parent $name]])} {
    lappend cut_nets [$block findNet $name]
  }
}
set single_pins [lmap iterm $queue_pins {
  expr {[dict exists $queue_nets [[$iterm getNet] getName]] ? [continue] : $iterm}
}]
puts "eco plan: [llength $queue_pins] queue resets on [llength [lsort -unique [lmap iterm $queue_pins {[$iterm getNet] getName}]]]\
  nets of the core reset tree, [llength $cut_nets] branches that are the queue's alone, [llength $single_pins] resets on\
  nets shared with other registers"

# A register on a shared net joins a moved branch within the spare reach where that branch has room.
set wiring [dict create]
foreach iterm $single_pins {
  change_load [$iterm getNet] -1
}
set loose {}
foreach iterm $single_pins {
  set point [center_of [$iterm getInst]]
  set best ""
  dict for {name _} $queue_nets {
    set net [$block findNet $name]
    set length [distance [net_point $net] $point]
    if {[planned_fanout $net] < $fanout_limit && $length <= $spare_reach && ($best eq "" || $length < $best_length)} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    lappend loose $iterm
    continue
  }
  change_load $best 1
  dict set wiring [$iterm getInst] [list RESET_B $best]
}
puts "eco plan: [expr {[llength $single_pins] - [llength $loose]}] of them join a moved branch"

# loads of the copy: the branches' buffers and the registers left
set reset_loads {}
foreach net $cut_nets {
  set driver [[driver_of $net] getInst]
  lappend reset_loads [list [$driver findITerm A] [center_of $driver] [$net getName]]
}
foreach iterm $loose {
  lappend reset_loads [list $iterm [center_of [$iterm getInst]] [[$iterm getInst] getName]]
}

# macro enables
# Every enable of the seven macros takes an AND with the data copy of the reset, so that a macro is idle
# from the edge after the copy asserts, while the registers that the copy clears settle.
set enable_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin {A_MEN B_MEN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set box [$iterm getBBox]
      lappend enable_pins [list $iterm [list [$box xCenter] [$box yCenter]] [$inst getName]/$pin [pin_net $inst $pin]]
    }
  }
}
if {[llength $enable_pins] != 10} {
  error "[llength $enable_pins] macro enables, where the four grid and three queue macros have ten"
}

# spare groups
# A group's cells are named spare_<group>_<kind>_<index>; each is taken once. The spares of metal revision 2
# stay taken.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d\dr\d)_(tielo|tiehi)$} [$inst getName] -> group kind]} {
    dict set groups $group [center_of $inst]
  }
}
set earlier [open $base_dir/spares_taken.txt]
set earlier_taken [lmap line [split [string trim [read $earlier]] \n] {find_inst [lindex $line 0]}]
close $earlier
set taken $earlier_taken
proc group_of {inst} {
  regexp {^spare_c\d\dr\d} [$inst getName] group
  return $group
}
proc free {group kind} {
  for {set index 0} {[set inst [$::block findInst ${group}_${kind}_$index]] ne "NULL"} {incr index} {
    if {[lsearch -exact $::taken $inst] < 0 && [$inst getName] ni $::blocked_spares} {
      return $inst
    }
  }
  return ""
}
proc take {group kind} {
  set inst [free $group $kind]
  if {$inst eq ""} {
    error "no free $kind in $group"
  }
  lappend ::taken $inst
  return $inst
}
proc nearest_group {point kind reach} {
  set best ""
  dict for {group place} $::groups {
    if {[free $group $kind] eq "" || [distance $place $point] > $reach} {
      continue
    }
    if {$best eq "" || [distance $place $point] < $best_length} {
      set best $group
      set best_length [distance $place $point]
    }
  }
  if {$best eq ""} {
    error "no free $kind within [format %.0f $reach] um of [um $point]"
  }
  return $best
}

# Only a flop on the core clock can hold a stage of the copy, since one group's flop is on the sensor clock.
set core_clock [port_net clk]
proc core_flop {group} {
  set flop [free $group sdfrbpq_1]
  if {$flop eq ""} {
    return ""
  }
  set net [pin_net $flop CLK]
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [pin_net [$driver getInst] A]
  }
  return [expr {$net eq $::core_clock ? $flop : ""}]
}

# new logic
# The second stage, the OR and the bypass multiplexer stand in the group nearest the centre of the queue's
# registers, whose buffer starts the copy's tree. The first stage drives the second with drive 1, so it
# stands within the spare reach of that group, in the group nearest the tree of rst_n.
set register_points [lmap iterm $queue_pins {center_of [$iterm getInst]}]
set centre [list [expr {round([tcl::mathop::+ {*}[lmap point $register_points {lindex $point 0}]] / [llength $register_points])}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $register_points {lindex $point 1}]] / [llength $register_points])}]]
set home ""
dict for {group place} $groups {
  if {[core_flop $group] eq "" || [free $group or2_1] eq "" || [free $group mux2_1] eq "" ||
      [free $group [regsub {^sg13g2_} $spare_buffer {}]] eq ""} {
    continue
  }
  if {$home eq "" || [distance $place $centre] < $home_length} {
    set home $group
    set home_length [distance $place $centre]
  }
}
if {$home eq ""} {
  error "no group holds a free flop on clk, or2_1, mux2_1 and $spare_buffer"
}
set reset_port [port_net rst_n]
set home_point [dict get $groups $home]
set reset_near [net_point [nearest_tap $reset_port 0 $home_point 2]]
set first_group ""
dict for {group place} $groups {
  if {$group eq $home || [core_flop $group] eq "" || [distance $place $home_point] > $spare_reach} {
    continue
  }
  if {$first_group eq "" || [distance $place $reset_near] < $first_length} {
    set first_group $group
    set first_length [distance $place $reset_near]
  }
}
if {$first_group eq ""} {
  error "no free flop on clk within [format %.0f $spare_reach] um of group $home"
}
set second_stage [core_flop $home]
lappend taken $second_stage
set first_stage [core_flop $first_group]
lappend taken $first_stage
set joined_or [take $home or2_1]
set bypass [take $home mux2_1]
puts "eco plan: centre of the queue's registers [um $centre], second stage, OR and bypass in group $home at [um $home_point],\
  first stage in group $first_group at [um [dict get $groups $first_group]]"

# A wire longer than a drive-1 spare's reach starts at a spare buffer within that reach of its source,
# the one that adds the least length on the way to the sink. The buffer must reach the sink.
set connections {}
proc long_wire {source from sink label} {
  set length [distance $from $sink]
  if {$length <= $::spare_reach} {
    lappend ::connections [list $label [$source getName] $length none $length]
    return $source
  }
  set kind [regsub {^sg13g2_} $::spare_buffer {}]
  set ranked {}
  dict for {group place} $::groups {
    if {[distance $place $from] <= $::spare_reach} {
      lappend ranked [list $group [expr {[distance $place $from] + [distance $place $sink]}]]
    }
  }
  set buffer ""
  foreach entry [lsort -real -index 1 $ranked] {
    if {![catch {take [lindex $entry 0] $kind} buffer]} {
      break
    }
    set buffer ""
  }
  if {$buffer eq ""} {
    error "$label: no free $::spare_buffer within [format %.0f $::spare_reach] um of the source"
  }
  set leg [distance [center_of $buffer] $sink]
  if {$leg > $::buffer_reach} {
    error "$label: [format %.0f $leg] um from [$buffer getName] is beyond a spare buffer's reach"
  }
  set net [odb::dbNet_create $::block eco_${label}_buffered]
  lappend ::connections [list $label [$source getName] $length [$buffer getName] $leg]
  dict set ::wiring $buffer [list A $source X $net]
  change_load $source 1
  return $net
}

# reset pin, test mode and core reset taps
# The first stage and the bypass take rst_n from the same wire, whose far end is the first stage.
set first_point [center_of $first_stage]
set bypass_point [center_of $bypass]
set reset_tap [nearest_tap $reset_port 0 $first_point 2]
set reset_far [long_wire $reset_tap [net_point $reset_tap] $first_point rst_n]
set reset_buffer [lindex $connections end 3]
if {$reset_buffer eq "none"} {
  set reset_far_point [net_point $reset_tap]
  set reach $spare_reach
} else {
  set reset_far_point [center_of [find_inst $reset_buffer]]
  set reach $buffer_reach
}
if {[spread [list $reset_far_point $first_point $bypass_point]] > $reach} {
  error "the bypass at [um $bypass_point] is beyond the reach of the rst_n wire to the first stage"
}
change_load $reset_far 2
set test_tap [nearest_tap [port_net test_mode] 0 $bypass_point 1]
change_load $test_tap 1
foreach net $cut_nets {
  change_load [[[[driver_of $net] getInst] findITerm A] getNet] -1
}
set core_tap [nearest_tap $core_root 0 [center_of $joined_or] 1]
change_load $core_tap 1

set first_q [pin_net $first_stage Q]
set second_q [pin_net $second_stage Q]
set queue_run [odb::dbNet_create $block eco_queue_run]
set queue_reset [odb::dbNet_create $block eco_queue_rst_n]
dict set wiring $first_stage [list D $reset_far]
dict set wiring $second_stage [list D $first_q]
dict set wiring $joined_or [list A $second_q B $core_tap X $queue_run]
dict set wiring $bypass [list A0 $queue_run A1 $reset_far S $test_tap X $queue_reset]

# Each enable takes an and2_1 of the group nearest its pin, which drives the pin with drive 1.
set run_loads {}
set index 0
foreach pin $enable_pins {
  lassign $pin iterm point label enable
  set gate [take [nearest_group $point and2_1 $spare_reach] and2_1]
  set gated [odb::dbNet_create $block eco_macro_enable_[incr index]]
  dict set wiring $gate [list A $enable B $queue_run X $gated]
  dict set wiring [$iterm getInst] [[$iterm getMTerm] getName] $gated
  lappend run_loads [list [$gate findITerm B] [center_of $gate] $label]
}

# trees of the copy and of the data copy
# Each source drives a trunk buffer beside it. The loads gather in clusters of up to six round the buffer
# of the group nearest the first load left, so that each cluster's buffer can drive two buffers further
# down, and the tree grows from the trunk: the cluster nearest to a buffer already on the tree hangs on that
# buffer, where it keeps at most eight loads and a box round them within its reach. A cluster that no
# buffer on the tree reaches gets a relay buffer, in the group that adds the least length between the tree
# and the cluster.
set cluster_size 6
set buffer_kind [regsub {^sg13g2_} $spare_buffer {}]
set drivers {}
set placed {}
proc fits {driver point} {
  lassign $driver inst net place reach depth points
  return [expr {[llength $points] < $::fanout_limit && [spread [list $place {*}$points $point]] <= $reach}]
}
proc attach {index point} {
  set driver [lindex $::drivers $index]
  lset driver 5 [list {*}[lindex $driver 5] $point]
  lset ::drivers $index $driver
}
proc add_buffer {group upstream prefix} {
  set buffer [take $group $::buffer_kind]
  set driver [lindex $::drivers $upstream]
  set output [odb::dbNet_create $::block ${prefix}_[incr ::buffer_index($prefix)]]
  dict set ::wiring $buffer [list A [lindex $driver 1] X $output]
  attach $upstream [center_of $buffer]
  lappend ::drivers [list $buffer $output [center_of $buffer] $::buffer_reach [expr {[lindex $driver 4] + 1}] {}]
  return [expr {[llength $::drivers] - 1}]
}
proc clusters_of {loads} {
  set clusters {}
  set used {}
  while {[llength $loads]} {
    lassign [lindex $loads 0] iterm point label
    set seed ""
    dict for {group place} $::groups {
      if {$group in $used || [free $group $::buffer_kind] eq "" || [distance $place $point] > $::buffer_reach} {
        continue
      }
      if {$seed eq "" || [distance $place $point] < $seed_length} {
        set seed $group
        set seed_length [distance $place $point]
      }
    }
    if {$seed eq ""} {
      error "no free spare buffer within [format %.0f $::buffer_reach] um of $label at [um $point]"
    }
    lappend used $seed
    set place [dict get $::groups $seed]
    set members [list [lindex $loads 0]]
    set rest {}
    foreach load [lrange $loads 1 end] {
      if {[llength $members] < $::cluster_size && [distance $place [lindex $load 1]] <= $::spare_reach} {
        lappend members $load
      } else {
        lappend rest $load
      }
    }
    lappend clusters [list $seed $members]
    set loads $rest
  }
  return $clusters
}
proc grow_tree {source net points loads} {
  lappend ::drivers [list $source $net [center_of $source] $::spare_reach 0 $points]
  set root [expr {[llength $::drivers] - 1}]
  set trunk_group ""
  dict for {group place} $::groups {
    if {[free $group $::buffer_kind] ne "" && [fits [lindex $::drivers $root] $place] &&
        ($trunk_group eq "" || [distance $place [center_of $source]] < $trunk_length)} {
      set trunk_group $group
      set trunk_length [distance $place [center_of $source]]
    }
  }
  if {$trunk_group eq ""} {
    error "no free spare buffer within the reach of [$source getName]"
  }
  set prefix [$net getName]
  set trunk [add_buffer $trunk_group $root $prefix]
  set loads [lsort -real -index 3 [lmap load $loads {list {*}$load [distance [lindex $load 1] [center_of $source]]}]]
  set pending [clusters_of $loads]
  while {[llength $pending]} {
    set best ""
    foreach cluster $pending {
      set point [dict get $::groups [lindex $cluster 0]]
      for {set index $trunk} {$index < [llength $::drivers]} {incr index} {
        set driver [lindex $::drivers $index]
        if {[fits $driver $point] && ($best eq "" || [distance [lindex $driver 2] $point] < $best_length)} {
          set best [list $cluster $index]
          set best_length [distance [lindex $driver 2] $point]
        }
      }
    }
    if {$best eq ""} {
      set cluster [lindex $pending 0]
      set point [dict get $::groups [lindex $cluster 0]]
      set cluster_groups [lmap entry $pending {lindex $entry 0}]
      set choice ""
      dict for {relay place} $::groups {
        if {$relay in $cluster_groups || [free $relay $::buffer_kind] eq "" || [distance $place $point] > $::buffer_reach} {
          continue
        }
        for {set index $trunk} {$index < [llength $::drivers]} {incr index} {
          set driver [lindex $::drivers $index]
          set length [expr {[distance [lindex $driver 2] $place] + [distance $place $point]}]
          if {[fits $driver $place] && ($choice eq "" || $length < $choice_length ||
              ($length == $choice_length && [distance $place $point] < [distance [dict get $::groups [lindex $choice 0]] $point]))} {
            set choice [list $relay $index]
            set choice_length $length
          }
        }
      }
      if {$choice eq ""} {
        error "no spare buffer can carry [$net getName] to group [lindex $cluster 0]"
      }
      set best [list $cluster [add_buffer {*}$choice $prefix]]
    }
    lassign $best cluster upstream
    lassign $cluster group members
    set index [add_buffer $group $upstream $prefix]
    foreach load $members {
      lassign $load iterm point label
      attach $index $point
      dict set ::wiring [$iterm getInst] [[$iterm getMTerm] getName] [lindex $::drivers $index 1]
      lappend ::placed [list $label [[lindex $::drivers $index 0] getName]]
    }
    set pending [lmap entry $pending {expr {$entry eq $cluster ? [continue] : $entry}}]
  }
}
grow_tree $bypass $queue_reset {} $reset_loads
grow_tree $joined_or $queue_run [list $bypass_point] $run_loads

# plan
puts "eco plan: rst_n [$reset_tap getName], test mode [$test_tap getName], core reset [$core_tap getName]"
foreach connection $connections {
  lassign $connection label source length buffer leg
  puts [format "eco plan: wire %s from %s, %.0f um source to sink, buffer %s, %.0f um buffer to sink" \
    $label $source $length $buffer $leg]
}
foreach driver $drivers {
  lassign $driver inst net place reach depth points
  puts [format "eco plan: %s driven by %s at %s, level %d, %d loads in a box of %.0f um" [$net getName] \
    [$inst getName] [um $place] $depth [llength $points] [spread [list $place {*}$points]]]
}
foreach entry $placed {
  puts "eco plan: load [lindex $entry 0] on [lindex $entry 1]"
}
set touched [dict create]
dict for {inst pins} $wiring {
  set place [um [center_of $inst]]
  set changes {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
    }
    dict set touched [$net getName] 1
    lappend changes "$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
  }
  puts "eco plan: [$inst getName] ([[$inst getMaster] getName]) at $place: [join $changes {, }]"
}
set new_spares [lrange $taken [llength $earlier_taken] end]
puts "eco plan: [llength $new_spares] spare cells taken, [dict size $touched] nets connected anew"
puts "eco plan: nets connected anew: [join [lsort [dict keys $touched]] {, }]"
if {$plan_only} {
  exit
}

# rewiring
# dont_touch is cleared on the taken spares and their tie nets alone, and set again after the edit.
set tie_nets [dict create]
foreach inst $new_spares {
  set group [group_of $inst]
  dict set tie_nets ${group}_low 1
  dict set tie_nets ${group}_high 1
}
global_route -start_incremental
foreach inst $new_spares {
  $inst setDoNotTouch 0
}
dict for {name _} $tie_nets {
  [$block findNet $name] setDoNotTouch 0
}
dict for {inst pins} $wiring {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
foreach inst $new_spares {
  $inst setDoNotTouch 1
}
dict for {name _} $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
# The touched nets keep their old wires, which the router rips up as it routes them again, as in metal
# revision 2.
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $max_routing_layer -verbose 1
if {[file size $layout_dir/eco_drc.rpt] > 0} {
  error "the route left violations, listed in $layout_dir/eco_drc.rpt"
}
check_antennas
set faults [check_wiring]
if {$faults > 0} {
  error "the wiring has $faults opens or dead ends"
}
global_connect

save_stage 9_eco
write_db $layout_dir/$design.odb
write_def $layout_dir/$design.def
write_verilog $layout_dir/$design.v

# Every other net keeps its wires exactly: its routing in the DEF is the same text as in the base DEF.
proc routed_nets {path} {
  set file [open $path]
  set nets [dict create]
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> start]} {
      set name $start
      dict set nets $name $line
    } elseif {$name ne ""} {
      dict append nets $name \n$line
    }
  }
  close $file
  return $nets
}
set before [routed_nets $base_dir/$design.def]
set after [routed_nets $layout_dir/$design.def]
set moved {}
dict for {name routing} $after {
  if {![dict exists $touched $name] && (![dict exists $before $name] || [dict get $before $name] ne $routing)} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "the router changed [llength $moved] nets outside the plan: [join [lrange $moved 0 19] {, }]"
}
puts "eco: no net outside the plan was routed again"

# lists for the spare check, the equivalence proof and the capture simulation, those of metal revision 2
# included
set map [open $layout_dir/spares_taken.txt w]
foreach inst $taken {
  puts $map "[$inst getName] [[$inst getMaster] getName]"
}
close $map
file copy -force $base_dir/registers.txt $layout_dir/registers.txt
set map [open $layout_dir/registers.txt a]
puts $map "[$first_stage getName] u_queue_reset.first_stage"
puts $map "[$second_stage getName] u_queue_reset.second_stage"
close $map

# new paths, with the sign-off's parasitics
read_routed_parasitics $layout_dir/9_eco.spef
report_corners eco
dict for {name _} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  puts [format "eco: net %s, %.1f um routed, fanout %d" $name \
    [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}] [fanout_of $net]]
}
set endpoints [list [$first_stage getName]/D [$second_stage getName]/D]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  puts [format "eco: endpoint %s, setup slack %.3f ns, hold slack %.3f ns" $endpoint \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach inst [lrange $taken [llength $earlier_taken] end] {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "eco: through %s/%s, setup slack %.3f ns, hold slack %.3f ns" [$inst getName] \
        [[$iterm getMTerm] getName] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

# recovery and removal at the queue's resets, and setup and hold at the macro enables, worst of each corner
set reset_pins [get_pins [lmap iterm $queue_pins {
  string cat [string map {\\ \\\\} [[$iterm getInst] getName]] /RESET_B
}]]
set enable_ends [get_pins [lmap pin $enable_pins {string map {\\ \\\\} [lindex $pin 2]}]]
foreach {label ends} [list "queue resets, recovery and removal" $reset_pins "macro enables, setup and hold" $enable_ends] {
  foreach corner $corners {
    set late [lindex [find_timing_paths -to $ends -path_delay max -scene $corner -sort_by_slack] 0]
    set early [lindex [find_timing_paths -to $ends -path_delay min -scene $corner -sort_by_slack] 0]
    puts [format "eco: %s, %s %.3f ns at %s, %.3f ns at %s" $corner $label \
      [get_property $late slack] [get_full_name [get_property $late endpoint]] \
      [get_property $early slack] [get_full_name [get_property $early endpoint]]]
  }
}
set paths [open $layout_dir/eco_paths.rpt w]
close $paths
foreach corner $corners {
  report_checks -path_delay max -to [concat [get_pins $endpoints] $reset_pins $enable_ends] -scene $corner \
    -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $layout_dir/eco_paths.rpt
  report_checks -path_delay min -to [concat [get_pins $endpoints] $reset_pins $enable_ends] -scene $corner \
    -group_path_count 5 -digits 3 >> $layout_dir/eco_paths.rpt
}
puts "eco: [llength $new_spares] spare cells taken, [dict size $touched] nets routed again"

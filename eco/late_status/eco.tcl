set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow/settings.tcl
source $flow/clock_tree.tcl

set ::clock_tree_built 1
set base_dir [setting ECO_BASE $project/build/layout]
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

# The router reached the input pins of these buffers only by moving the wires of neighbouring nets
# (_007269_ in trials e1 and e6, _036516_ in trials e3 and e6), which would reroute nets outside the plan.
set blocked_spares {spare_c03r1_buf_4_0 spare_c01r2_buf_4_0}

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

# a net seen back through buffers and inverters: its source and whether it arrives inverted
proc source_of {net} {
  set inverted 0
  while {[set driver [driver_of $net]] ne ""} {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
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

# The copy of a signal nearest to a point that can take more loads: a net of its buffer tree with the
# wanted sense.
proc nearest_tap {root sense point loads} {
  set best ""
  foreach entry [tree_of $root] {
    lassign $entry net inverted
    if {$inverted != $sense || [fanout_of $net] + $loads > $::fanout_limit} {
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

# address decodes
# The register address is current[87:80], the record that the queue write register takes. Each net in
# the fan-out of those eight bits is evaluated for all 256 addresses at once (one bit of a 256-bit word
# for each address), and a decode is the net that is 1 at its address alone.
set mask [expr {(1 << 256) - 1}]
set values [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set record [find_inst "u_front_end.queue_write_record\[[expr {80 + $bit}]\]\$_DFF_P_"]
  lassign [source_of [pin_net $record D]] net inverted
  set pattern 0
  for {set address 0} {$address < 256} {incr address} {
    if {($address >> $bit) & 1} {
      set pattern [expr {$pattern | (1 << $address)}]
    }
  }
  dict set values [$net getName] [expr {$inverted ? ~$pattern & $mask : $pattern}]
}

proc evaluate {inst} {
  global values mask
  set inputs [dict create]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $values [$net getName]]} {
      return {}
    }
    dict set inputs [[$iterm getMTerm] getName] [dict get $values [$net getName]]
  }
  set results {}
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::cell_function($key)]} {
      set ::cell_function($key) [get_property [lindex [get_lib_pins */$key] 0] function]
    }
    if {$::cell_function($key) eq ""} {
      return {}
    }
    set formula [regsub -all {([A-Z][A-Z0-9_]*)} [string map {! ~ * & + |} $::cell_function($key)] {$pin_\1}]
    dict for {pin value} $inputs {
      set pin_$pin $value
    }
    lappend results [$iterm getNet] [expr "($formula) & \$mask"]
  }
  return $results
}

set queue [dict keys $values]
set evaluated [dict create]
while {[llength $queue]} {
  set queue [lassign $queue name]
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [dict exists $evaluated [$inst getName]] || [$inst isBlock] ||
        [string match *df* $master] || [string match *lgcp* $master]} {
      continue
    }
    set results [evaluate $inst]
    if {![llength $results]} {
      continue
    }
    dict set evaluated [$inst getName] 1
    foreach {net value} $results {
      if {![dict exists $values [$net getName]]} {
        dict set values [$net getName] $value
        lappend queue [$net getName]
      }
    }
  }
}

proc decodes {address} {
  set found {}
  dict for {name value} $::values {
    if {$value == (1 << $address)} {
      lappend found [$::block findNet $name]
    }
  }
  if {![llength $found]} {
    error "no net decodes address $address"
  }
  return $found
}

set status_decodes [decodes 0x20]
set build_decodes [decodes 0x27]
puts "eco plan: [dict size $values] nets are functions of the address alone;\
  STATUS decodes [lmap net $status_decodes {$net getName}], BUILD decodes [lmap net $build_decodes {$net getName}]"

# write data bits: the sources of the queue write record's data bits, with their sense
proc data_bit {bit} {
  set record [find_inst "u_front_end.queue_write_record\[$bit\]\$_DFF_P_"]
  return [source_of [pin_net $record D]]
}
lassign [data_bit 0] data_0_root data_0_sense
lassign [data_bit 4] data_4_root data_4_sense

# STATUS bit 0's clear gate, in the hold bit's next-state logic: the gate that reads the STATUS decode
# and data bit 0. Its third input is the control write strobe.
set hold_flop [find_inst {u_front_end.hold_seen$_DFF_PN0_}]
set clear_gate ""
set frontier [list [pin_net $hold_flop D]]
for {set depth 0} {$depth < 4 && $clear_gate eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inputs [lmap iterm [signal_iterms [$driver getInst]] {
      expr {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}
    }]
    set decode [lsearch -inline -exact $inputs [lindex $status_decodes 0]]
    set data [lsearch -inline -exact [lmap input $inputs {lindex [source_of $input] 0}] $data_0_root]
    if {[llength $status_decodes] == 1 && $decode ne "" && $data ne "" && [llength $inputs] == 3} {
      set clear_gate [$driver getInst]
      set strobe [lindex [lmap input $inputs {
        expr {$input eq $decode || [lindex [source_of $input] 0] eq $data_0_root ? [continue] : $input}
      }] 0]
      break
    }
    lappend next {*}$inputs
  }
  set frontier $next
}
if {$clear_gate eq ""} {
  error "no clear gate of STATUS bit 0 in the next-state logic of [$hold_flop getName]"
}
lassign [source_of $strobe] strobe_root strobe_sense
puts "eco plan: STATUS bit 0 clear gate [$clear_gate getName] ([[$clear_gate getMaster] getName]) at\
  [um [center_of $clear_gate]], control write strobe [$strobe getName]"

# read request: the hold term of rd_data[4]'s load multiplexer, (hold AND Q) OR (request AND value), whose
# hold input is the inverted request
set read_flops [dict create]
foreach bit {4 8 9} {
  dict set read_flops $bit [find_inst "u_front_end.rd_data\[$bit\]\$_DFFE_PN0P_"]
}
set load_mux [[driver_of [pin_net [dict get $read_flops 4] D]] getInst]
if {[[$load_mux getMaster] getName] ne "sg13g2_a21o_1"} {
  error "rd_data\[4\] is loaded by [[$load_mux getMaster] getName], not by the expected sg13g2_a21o_1"
}
set own_output [pin_net [dict get $read_flops 4] Q]
foreach {pin other} {A1 A2 A2 A1} {
  if {[lindex [source_of [pin_net $load_mux $other]] 0] eq $own_output} {
    lassign [source_of [pin_net $load_mux $pin]] request_root hold_sense
  }
}
if {![info exists request_root]} {
  error "the load multiplexer of rd_data\[4\] has no hold term"
}
set request_sense [expr {!$hold_sense}]

# late event, the register that LATE_COUNT counts
set late_flop [find_inst {u_datapath.u_release.late_event$_DFF_PN0_}]
set late_event [pin_net $late_flop Q]

# core reset tree, as the hold bit takes it
lassign [source_of [pin_net $hold_flop RESET_B]] reset_root reset_sense

# spare groups
# A group's cells are named spare_<group>_<kind>_<index>; each is taken once.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d\dr\d)_(tielo|tiehi)$} [$inst getName] -> group kind]} {
    dict set groups $group [center_of $inst]
  }
}
set taken {}
proc group_of {inst} {
  regexp {^spare_c\d\dr\d} [$inst getName] group
  return $group
}
proc nearest_group {point} {
  set best ""
  dict for {group place} $::groups {
    set length [distance $place $point]
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
    }
  }
  return $best
}
proc take {group kind} {
  for {set index 0} {[set inst [$::block findInst ${group}_${kind}_$index]] ne "NULL"} {incr index} {
    if {[lsearch -exact $::taken $inst] < 0 && [$inst getName] ni $::blocked_spares} {
      lappend ::taken $inst
      return $inst
    }
  }
  error "no free $kind in $group"
}
# The late bit stands beside bit 0's clear gate, its twin. The read-back terms stand beside rd_data[4].
set home [nearest_group [center_of $clear_gate]]
set west [nearest_group [center_of [dict get $read_flops 4]]]
set sticky [take $home sdfrbpq_1]
set clear_nand [take $home nand3_1]
set next_nor [take $home a21oi_1]
set next_inv [take $home inv_1]
set read_and [take $home and2_1]
set request_and_4 [take $west and2_1]
set request_and_build [take $west and2_1]
set read_or_4 [take $west or2_1]
set build_mux_8 [take $west mux2_1]
set build_mux_9 [take $west mux2_1]
puts "eco plan: late bit in group $home at [um [dict get $groups $home]], read-back terms in group $west at\
  [um [dict get $groups $west]]"

# nets of the change
set home_point [center_of $sticky]
set west_point [center_of $read_or_4]
set status_decode [lindex $status_decodes 0]
set strobe_tap [nearest_tap $strobe_root $strobe_sense $home_point 1]
set data_4_tap [nearest_tap $data_4_root $data_4_sense $home_point 1]
set request_tap [nearest_tap $request_root $request_sense $west_point 2]
set reset_tap [nearest_tap $reset_root $reset_sense $home_point 1]
set build_decode [lindex [lsort -real -index 1 [lmap net $build_decodes {
  expr {[fanout_of $net] + 1 > $fanout_limit ? [continue] : [list $net [distance [net_point $net] $west_point]]}
}]] 0 0]
if {[fanout_of $status_decode] + 2 > $fanout_limit || [fanout_of $late_event] + 1 > $fanout_limit} {
  error "the STATUS decode or the late event has no room for more loads"
}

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
  return $net
}
set wiring [dict create]

# late bit: next = late_event OR (late AND NOT (strobe AND STATUS decode AND data bit 4))
set late_event_near [long_wire $late_event [net_point $late_event] $home_point late_event]
set late_clear_n [odb::dbNet_create $block eco_late_clear_n]
set late_next_n [odb::dbNet_create $block eco_late_next_n]
set late_next [odb::dbNet_create $block eco_late_next]
set late [pin_net $sticky Q]
dict set wiring $clear_nand [list A $strobe_tap B $status_decode C $data_4_tap Y $late_clear_n]
dict set wiring $next_nor [list A1 $late A2 $late_clear_n B1 $late_event_near Y $late_next_n]
dict set wiring $next_inv [list A $late_next_n Y $late_next]
dict set wiring $sticky [list D $late_next RESET_B $reset_tap]

# read-back: STATUS bit 4 joins rd_data[4]; on a BUILD read bit 8 is forced to 0 and bit 9 to 1
set late_read [odb::dbNet_create $block eco_late_read]
dict set wiring $read_and [list A $status_decode B $late X $late_read]
set late_read_far [long_wire $late_read [center_of $read_and] $west_point late_read]
set build_far [long_wire $build_decode [net_point $build_decode] $west_point build_decode]
set status_late [odb::dbNet_create $block eco_status_late]
set build_read [odb::dbNet_create $block eco_build_read]
dict set wiring $request_and_4 [list A $request_tap B $late_read_far X $status_late]
dict set wiring $request_and_build [list A $request_tap B $build_far X $build_read]
foreach bit {4 8 9} {
  set flop [dict get $read_flops $bit]
  set old_next($bit) [pin_net $flop D]
  set new_next($bit) [odb::dbNet_create $block eco_rd_data_${bit}_next]
  dict set wiring $flop [list D $new_next($bit)]
}
set west_group [group_of $build_mux_8]
dict set wiring $read_or_4 [list A $old_next(4) B $status_late X $new_next(4)]
dict set wiring $build_mux_8 [list A0 $old_next(8) A1 [$block findNet ${west_group}_low] S $build_read X $new_next(8)]
dict set wiring $build_mux_9 [list A0 $old_next(9) A1 [$block findNet ${west_group}_high] S $build_read X $new_next(9)]

# plan
puts "eco plan: late event [$late_event getName], STATUS decode [$status_decode getName], control write\
  [$strobe_tap getName], data bit 4 [$data_4_tap getName], read request [$request_tap getName],\
  BUILD decode [$build_decode getName], core reset [$reset_tap getName]"
foreach connection $connections {
  lassign $connection label source length buffer leg
  puts [format "eco plan: wire %s from %s, %.0f um source to sink, buffer %s, %.0f um buffer to sink" \
    $label $source $length $buffer $leg]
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
puts "eco plan: [llength $taken] spare cells taken, [dict size $touched] nets connected anew"
if {$plan_only} {
  exit
}

# rewiring
# dont_touch is cleared on the taken spares and their tie nets alone, and set again after the edit.
set tie_nets [dict create]
foreach inst $taken {
  set group [group_of $inst]
  dict set tie_nets ${group}_low 1
  dict set tie_nets ${group}_high 1
}
global_route -start_incremental
foreach inst $taken {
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
foreach inst $taken {
  $inst setDoNotTouch 1
}
dict for {name _} $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
# The touched nets keep their old wires, which the router rips up as it routes them again. Destroyed
# beforehand, they let the router move a neighbouring net's wire too (net16698 in trial e4).
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas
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
set map [open $layout_dir/spares_taken.txt w]
foreach inst $taken {
  puts $map "[$inst getName] [[$inst getMaster] getName]"
}
close $map
set map [open $layout_dir/registers.txt w]
puts $map "[$sticky getName] u_front_end.late_seen"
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
set endpoints [list [$sticky getName]/D [$sticky getName]/RESET_B]
foreach bit {4 8 9} {
  lappend endpoints [[dict get $read_flops $bit] getName]/D
}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  puts [format "eco: endpoint %s, setup slack %.3f ns, hold slack %.3f ns" $endpoint \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach inst $taken {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "eco: through %s/%s, setup slack %.3f ns, hold slack %.3f ns" [$inst getName] \
        [[$iterm getMTerm] getName] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
set paths [open $layout_dir/eco_paths.rpt w]
close $paths
foreach corner $corners {
  report_checks -path_delay max -to [get_pins $endpoints] -scene $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 >> $layout_dir/eco_paths.rpt
  report_checks -path_delay min -to [get_pins $endpoints] -scene $corner -group_path_count 5 -digits 3 \
    >> $layout_dir/eco_paths.rpt
}
puts "eco: [llength $taken] spare cells taken, [dict size $touched] nets routed again"

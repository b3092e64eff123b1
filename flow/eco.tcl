source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
hold_macro_clocks $block

# parasitics of the routed design, as the sign-off extracts them
foreach corner $corners {
  read_spef -corner $corner $layout_dir/7_route_$corner.spef
}
report_corners "eco start"

if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} {
  puts "eco: nothing to repair"
  save_stage 9_eco
  exit
}

# Each net is known by its pins and their places, so that the nets that the repair touches lose their
# wires and are routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins $block]

set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental
if {$repair_slew_margin ne ""} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left as they were are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
dict for {name pins} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $layout_dir/9_eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas
global_connect

save_stage 9_eco
write_db $layout_dir/$design.odb
write_def $layout_dir/$design.def

read_routed_parasitics $layout_dir/9_eco.spef
report_corners eco

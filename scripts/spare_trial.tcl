# A trial of the spare procedure on the routed layout: one spare nand2 takes two function nets as inputs,
# its output stays open, so the function is unchanged, and only the touched nets are routed again. The
# result is written beside the layout for the sign-off's frozen check against the routed DEF.
set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/clock_tree.tcl

set ::clock_tree_built 1
set trial_dir [setting TRIAL_DIR $layout_dir/spare_trial]
file mkdir $trial_dir
set group [setting TRIAL_GROUP spare_c04r2]
read_libraries
read_db $layout_dir/$design.odb
read_constraints
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the two nearest flops' outputs
set nand [$block findInst ${group}_nand2_1_0]
set tie [$block findNet ${group}_low]
if {$nand eq "NULL" || $tie eq "NULL"} {
  error "no spare nand2 or tie net in $group"
}
lassign [$nand getLocation] x y
set near {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  lappend near [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] [[$inst findITerm Q] getNet]]
}
set nets [lmap entry [lrange [lsort -integer -index 0 $near] 0 1] {lindex $entry 1}]
puts "spare trial: ${group}_nand2_1_0 takes [join [lmap net $nets {$net getName}] { and }]"

# The pins come off the tie and onto the nets in metal alone; dont_touch is cleared for the edit only.
remove_fillers
global_route -start_incremental
$nand setDoNotTouch 0
$tie setDoNotTouch 0
foreach pin {A B} net $nets {
  [$nand findITerm $pin] disconnect
  [$nand findITerm $pin] connect $net
}
$nand setDoNotTouch 1
$tie setDoNotTouch 1
foreach net [concat $tie $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $trial_dir/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas

write_db $trial_dir/$design.odb
write_def $trial_dir/$design.def
puts "spare trial: 3 nets routed again, written to $trial_dir"

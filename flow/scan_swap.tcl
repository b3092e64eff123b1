source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# plain flops to their scan twins
# The kit's scan flops have more pins than the plain ones, so swapMaster refuses them: each flop is
# rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $name]]
  set instance_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

# scan enable on every scan flop, data inputs free for stitching
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_*df* $name] && [$master findMTerm SCD] eq "NULL"} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  set data [$inst findITerm SCD]
  if {[$data getNet] ne "NULL"} {
    $data disconnect
  }
  incr flops
}

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

puts "scan swap: $swapped flops swapped, $flops scan flops on scan_en"
save_stage 2_scan

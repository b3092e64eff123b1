source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]

# scan flops by clock root
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
  if {[first_stage $inst $root]} {
    dict set first_stages $inst 1
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through a set of flops in bins of two rows, south to north, or north to south.
proc snake {flops northward} {
  set bin_height [expr {2 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set bins {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    dict lappend bins [expr {$y / $bin_height}] [list $x $inst]
  }
  set order {}
  set keys [lsort -integer [dict keys $bins]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bins $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap entry $row {lindex $entry 1}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The sign-off's crossing check wants every synchronizer stage but the last to feed the next stage alone,
# and a chain's last flop also drives a scan output, so no stage of a synchronizer wrapper ends a chain.
proc synchronizer_stage {inst} {
  regexp {(^|\.)(stage\\?\[[0-9]+\\?\]|first_stage|second_stage)} [$inst getName]
}

proc chain_end {inst} {
  set net [[$inst findITerm Q] getNet]
  expr {![dict exists $::first_stages $inst] && ![synchronizer_stage $inst] &&
        ($net eq "NULL" || ![llength [$net getBTerms]])}
}

# chains by location
# Each clock's flops are cut into strips of equal count from west to east, one strip a chain. A chain
# runs north through the west half of its strip and back south through the east half, so both of its
# ends lie near the scan ports on the south edge.
set chains {}
dict for {root count} $scan_chains {
  if {![dict exists $domains $root]} {
    error "no scan flop is clocked from $root"
  }
  set flops [lsort -integer -index 0 [lmap inst [dict get $domains $root] {
    list [lindex [inst_centre $inst] 0] $inst
  }]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set half [expr {[llength $part] / 2}]
    set west [lmap entry [lrange $part 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $part $half end] {lindex $entry 1}]
    set order [concat [snake $west 1] [snake $east 0]]

    # A chain never ends on a synchronizer stage, nor on a flop that drives a port, so that the scan
    # output gets a net of its own.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {[chain_end [lindex $order $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "no flop of the chain on $root can end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $root $order]
  }
}

set scan_width 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_width
  }
}
if {$scan_width != [llength $chains]} {
  error "[llength $chains] chains planned, the block has $scan_width scan inputs"
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# stitch
set index 0
set ties {}
foreach chain $chains {
  lassign $chain root order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [port_net $scan_in]
  set link 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_link_${index}_[incr link]"]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set driver [net_driver $old]
    if {$driver ne "NULL"} {
      dict set ties [$driver getInst] 1
    }
  }
  $scan_out connect $previous
  puts [format "scan: chain %d on %s, %d flops" $index $root [llength $order]]
  incr index
}

# tie cells that held the scan outputs
foreach inst [dict keys $ties] {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The placer's repair strings the scan enable and the synchronized resets, thousands of loads each, into
# long chains of buffers. These nets are flattened before placement and then get trees of their own, with
# the loads cut by place into groups of at most the library's fanout limit and a buffer in the middle of
# each group, level by level.

set tree_fanout 8
set tree_buffer sg13g2_buf_4

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cut {x y item} entries into groups of at most size, by halving the longer side at the median
proc cut_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $entries]
  set groups [expr {([llength $entries] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $entries] / $groups}]
  concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [cut_groups [lrange $sorted $half end] $size]
}

# loads of a net past plain buffers, which are taken out
proc strip_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      set inner [[$inst findITerm X] getNet]
      if {$inner ne "NULL" && ![llength [$inner getBTerms]]} {
        lappend loads {*}[strip_buffers $inner]
        foreach load [$inner getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $inner
        odb::dbInst_destroy $inst
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

proc build_fanout_tree {net name} {
  set block [$net getBlock]
  set master [[ord::get_db] findMaster $::tree_buffer]
  $net setDoNotTouch 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set level 0
  set buffers 0
  set tree [list $net]
  set entries [lmap iterm $loads {concat [iterm_point $iterm] [list $iterm]}]
  while {[llength $entries] > $::tree_fanout} {
    incr level
    set next {}
    set index 0
    foreach group [cut_groups $entries $::tree_fanout] {
      set buffer [odb::dbInst_create $block $master "${name}_tree_buffer_${level}_$index"]
      set output [odb::dbNet_create $block "${name}_tree_${level}_$index"]
      lappend tree $output
      [$buffer findITerm X] connect $output
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry load_x load_y iterm
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $output
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $x $y $input]
      incr index
      incr buffers
    }
    set entries $next
  }
  puts "fanout tree: [$net getName], [llength $loads] loads, $buffers buffers in $level levels"
  return $tree
}

proc reset_pins_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set inner [[$inst findITerm X] getNet]
      if {$inner ne "NULL"} {
        incr count [reset_pins_behind $inner]
      }
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  return $count
}

# nets that get a tree: the scan enable, and each net, not driven by a buffer or tie, that reaches
# more asynchronous reset pins than the fanout limit
proc tree_nets {block} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
      continue
    }
    if {[reset_pins_behind $net] > $::tree_fanout} {
      lappend nets $net
    }
  }
  return $nets
}

# Before global placement each tree net is flattened and kept from the placer's repair.
proc hold_tree_nets {block} {
  set nets [tree_nets $block]
  foreach net $nets {
    foreach iterm [strip_buffers $net] {
      if {[$iterm getNet] ne $net} {
        $iterm connect $net
      }
    }
    $net setDoNotTouch 1
  }
  return $nets
}

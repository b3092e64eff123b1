# Free sites next to a point, for cells that a script places and fixes before global placement. Rows are
# kept as lists of taken stretches, from every cell already fixed and from every cell placed here.

proc fixed_status {inst} {
  expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}
}

proc site_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![fixed_status $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::site_rows $rows
  set ::site_taken $taken
  set ::site_row_ys [lsort -integer [dict keys $rows]]
}

proc site_take {x0 x1 y} {
  dict lappend ::site_taken $y [list $x0 $x1]
}

# a box that no placed cell may overlap, in every row that it crosses
proc site_keepout {x0 y0 x1 y1 row_height} {
  foreach row_y $::site_row_ys {
    if {$row_y + $row_height > $y0 && $row_y < $y1} {
      site_take $x0 $x1 $row_y
    }
  }
}

# the free place for a cell of the given width nearest to (x, y), on the site grid of its row
# Returns x, y and orientation, or nothing when no place lies within the reach.
proc site_near {x y width site_width {reach 400000}} {
  set best {}
  set best_cost [expr {$reach + 1}]
  foreach row_y $::site_row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $::site_taken $row_y] ? [dict get $::site_taken $row_y] : {}}]]
    foreach piece [dict get $::site_rows $row_y] {
      lassign $piece row_x0 row_x1 orient
      set cursor $row_x0
      set gaps {}
      foreach stretch $taken {
        lassign $stretch t0 t1
        if {$t1 <= $cursor || $t0 >= $row_x1} {
          continue
        }
        if {$t0 > $cursor} {
          lappend gaps [list $cursor $t0]
        }
        set cursor [expr {max($cursor, $t1)}]
      }
      if {$cursor < $row_x1} {
        lappend gaps [list $cursor $row_x1]
      }
      foreach gap $gaps {
        lassign $gap g0 g1
        set lo [expr {$row_x0 + (($g0 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set hi [expr {$row_x0 + (($g1 - $width - $row_x0) / $site_width) * $site_width}]
        if {$hi < $lo} {
          continue
        }
        set want [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
        set cell_x [expr {min(max($want, $lo), $hi)}]
        set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $cell_x $row_y $orient]
        }
      }
    }
  }
  return $best
}

# ===========================================================================
# fences.tcl : fence membership of cells added after placement
# ===========================================================================

# The legaliser keeps every cell of no group out of the fences, so a clock,
# repair or antenna cell inside a fence must join that fence's group. One
# that lands over a macro or a lane joins the nearest fence, and one in a
# free area such as a lane channel stays free.
proc fence_boxes {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $fences
}

proc over_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc join_new_cells {} {
  set fences [fence_boxes]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set target "NULL"
    set nearest ""
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$distance == 0} {
        set target $group
        break
      }
      if {$nearest == "" || $distance < $nearest} {
        set nearest $distance
        set closest $group
      }
    }
    if {$target == "NULL" && [over_block $x $y]} {
      set target $closest
    }
    if {$target != "NULL"} {
      $target addInst $inst
      incr joined
    }
  }
  return $joined
}

# ===========================================================================
# floorplan_targets.tcl : placed design against the floorplan targets
# ===========================================================================

# Usage: CHECK_ODB=<top database> LANE_ODB=<lane database>
#        TOP_MAX_LAYER=<name> LANE_MAX_LAYER=<name> openroad -exit floorplan_targets.tcl
# Every item prints PASS or FAIL with its figure. An input that is missing
# fails its items.

set results {}
proc result {item ok figure} {
  lappend ::results [list $item [expr {$ok ? "PASS" : "FAIL"}] $figure]
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc open_block {file_name} {
  if {$file_name == "" || ![file exists $file_name]} {
    return NULL
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file_name
  return [[$database getChip] getBlock]
}

proc index_of {prefix name} {
  set pattern [string cat ^ $prefix {\\?\[?([0-9]+)\\?\]?([./]|$)}]
  if {[regexp $pattern $name -> index]} {
    return $index
  }
  return -1
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] == "CORE" && ![$master isFiller]}]
}

# Largest distance from a standard cell to a spare group, from the cell
# centres and the groups' boxes
proc spare_reach {block work} {
  file mkdir $work
  set cells [open $work/cells.txt w]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master isFiller]} continue
    set box [$inst getBBox]
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
      dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    puts $cells [format "%.2f %.2f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $cells
  if {![dict size $boxes]} {
    return [list 0 "no spare group"]
  }
  set file [open $work/groups.txt w]
  dict for {group list} $boxes {
    puts $file [format "%.2f %.2f %.2f %.2f" \
      [microns [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]] \
      [microns [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]] \
      [microns [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]] \
      [microns [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]]]
  }
  close $file
  set reach [exec python3 [file join [file dirname [info script]] .. spares spare_distance.py] \
               $work/cells.txt $work/groups.txt]
  return [list [expr {[lindex $reach 0] <= 150.0}] "[dict size $boxes] groups, largest distance $reach"]
}

set spare_work [file join [file dirname $::env(CHECK_ODB)] floorplan_spares]
set top  [open_block $::env(CHECK_ODB)]
set lane [open_block $::env(LANE_ODB)]

# ---------------------------------------------------------------------------
# Lane outline and utilization: 58% (+/- 2), aspect at most 1.5
# ---------------------------------------------------------------------------
if {$lane == "NULL"} {
  result lane_utilization 0 "no lane database at '$::env(LANE_ODB)'"
  result lane_aspect 0 "no lane database"
} else {
  set core [$lane getCoreArea]
  set area 0.0
  set spare_area 0.0
  set spares 0
  # Spare cells count with their tie cells and diodes
  foreach inst [$lane getInsts] {
    set spare [string match spare_g\[0-9\]* [$inst getName]]
    if {[is_cell $inst] || $spare} {
      set master [$inst getMaster]
      set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set area [expr {$area + $size}]
      if {$spare} {
        set spare_area [expr {$spare_area + $size}]
        incr spares
      }
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  result lane_utilization [expr {abs($utilization - 58.0) <= 2.0}] \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2), %.1f%% without the %d spare cells" \
      $utilization $area $core_area [expr {100.0 * ($area - $spare_area) / $core_area}] $spares]
  result lane_spares {*}[spare_reach $lane $spare_work/vsr_lane]
  set die [$lane getDieArea]
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  result lane_aspect [expr {$aspect <= 1.5}] \
    [format "%.3f (%.2f x %.2f um)" $aspect [microns [$die dx]] [microns [$die dy]]]
}

if {$top == "NULL"} {
  result top_database 0 "no top database at '$::env(CHECK_ODB)'"
} else {
  set die [$top getDieArea]
  set die_cx [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set die_cy [expr {([$die yMin] + [$die yMax]) / 2.0}]

  # -------------------------------------------------------------------------
  # Top outline: a rectangle of aspect 1.0 to 1.25
  # -------------------------------------------------------------------------
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  result top_aspect [expr {$aspect >= 1.0 && $aspect <= 1.25}] \
    [format "%.3f (%.2f x %.2f um)" $aspect [microns [$die dx]] [microns [$die dy]]]

  # -------------------------------------------------------------------------
  # Spare groups: every cell within 150 um of one
  # -------------------------------------------------------------------------
  set area 0.0
  set spare_area 0.0
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master isFiller]} continue
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[string match spare_g\[0-9\]* [$inst getName]]} {
      set spare_area [expr {$spare_area + $size}]
    }
  }
  lassign [spare_reach $top $spare_work/sterna_vsr] ok figure
  result top_spares $ok [format "%s, %.0f um2 of %.0f um2 of standard cells (%.2f%%)" \
    $figure $spare_area $area [expr {100.0 * $spare_area / $area}]]

  # -------------------------------------------------------------------------
  # Macro orientation per arm
  # -------------------------------------------------------------------------
  # Bank b lies in arm b>>2 (0 west, 1 north, 2 east, 3 south) with its pin
  # edge toward its partner b^1 across the channel. Each lane turns its pin
  # corner toward the die centre.
  set blocks {}
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend blocks $inst
    if {[$master getName] == "vsr_lane"} {
      set lane_inst([index_of u_lane [$inst getName]]) $inst
    } else {
      set bank_inst([index_of u_bank [$inst getName]]) $inst
    }
  }

  set wrong {}
  for {set bank 0} {$bank < 16} {incr bank} {
    if {![info exists bank_inst($bank)] || ![info exists bank_inst([expr {$bank ^ 1}])]} {
      lappend wrong "bank $bank missing"
      continue
    }
    set own     [$bank_inst($bank) getBBox]
    set partner [$bank_inst([expr {$bank ^ 1}]) getBBox]
    set dx [expr {([$own xMin] + [$own xMax]) / 2.0 - $die_cx}]
    set dy [expr {([$own yMin] + [$own yMax]) / 2.0 - $die_cy}]
    if {abs($dx) > abs($dy)} {
      set arm [expr {$dx < 0 ? 0 : 2}]
      set expected [expr {[$own yMax] <= [$partner yMin] ? "MX" : "R0"}]
    } else {
      set arm [expr {$dy > 0 ? 1 : 3}]
      set expected [expr {[$own xMax] <= [$partner xMin] ? "R90" : "R270"}]
    }
    set orient [$bank_inst($bank) getOrient]
    if {$arm != ($bank >> 2)} {
      lappend wrong "bank $bank in arm $arm"
    } elseif {$orient != $expected} {
      lappend wrong "bank $bank $orient, expected $expected"
    }
  }
  result macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "16 SRAMs face their channels"}]

  set wrong {}
  foreach {index orient corner} {0 R0 SW 1 MY SE 2 MX NW 3 R180 NE} {
    if {![info exists lane_inst($index)]} {
      lappend wrong "u_lane$index missing"
      continue
    }
    set box [$lane_inst($index) getBBox]
    set place [expr {[$box yMin] > $die_cy ? "N" : "S"}][expr {[$box xMin] > $die_cx ? "E" : "W"}]
    if {[$lane_inst($index) getOrient] != $orient || $place != $corner} {
      lappend wrong "u_lane$index [$lane_inst($index) getOrient] in $place, expected $orient in $corner"
    }
  }
  result lane_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "4 lanes face the centre"}]

  # -------------------------------------------------------------------------
  # Pin sides
  # -------------------------------------------------------------------------
  # West and east pins lie beside their arm, scan pins on the south edge
  proc arm_span {arm} {
    set low {}
    set high {}
    foreach bank [list [expr {4 * $arm}] [expr {4 * $arm + 1}] [expr {4 * $arm + 2}] [expr {4 * $arm + 3}]] {
      set box [$::bank_inst($bank) getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  }
  set sides {
    {{tri_* win_* axil_* clk lite_clk rst_n lite_rst_n} west}
    {{pix_*} east}
    {{scan_*} south}
  }
  set wrong {}
  set counted 0
  foreach bterm [$top getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach entry $sides {
      foreach pattern [lindex $entry 0] {
        if {[string match $pattern $name]} {
          set side [lindex $entry 1]
        }
      }
    }
    set box [$bterm getBBox]
    set actual ""
    if {[$box xMin] == [$die xMin]} { set actual west }
    if {[$box xMax] == [$die xMax]} { set actual east }
    if {[$box yMin] == [$die yMin]} { set actual south }
    if {[$box yMax] == [$die yMax]} { set actual north }
    if {$side == "" || $actual != $side} {
      lappend wrong "$name on '$actual', expected '$side'"
      continue
    }
    if {$side == "west" || $side == "east"} {
      lassign [arm_span [expr {$side == "west" ? 0 : 2}]] low high
      if {[$box yMin] < $low || [$box yMax] > $high} {
        lappend wrong "$name outside its arm's span"
        continue
      }
    }
    incr counted
  }
  result pin_sides [expr {[llength $wrong] == 0 && $counted > 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [join [lrange $wrong 0 4] {; }]" : "$counted pins on their sides"}]

  # -------------------------------------------------------------------------
  # Keep-outs: a channel without logic is at most 50 um wide
  # -------------------------------------------------------------------------
  # A channel is the gap between two facing hard blocks, or between a block
  # and the die edge, that is longer than it is wide and has nothing else
  # across it. One wider than 50 um must hold top-level cells on at least
  # 10% of its area.
  set cells {}
  foreach inst [$top getInsts] {
    if {[is_cell $inst] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] \
                          [expr {[$box getDX] * double([$box getDY])}]]
    }
  }
  proc cell_fill {x0 y0 x1 y1} {
    set area 0.0
    foreach cell $::cells {
      lassign $cell x y a
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set area [expr {$area + $a}]
      }
    }
    return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
  }
  proc crossed {x0 y0 x1 y1} {
    foreach block $::blocks {
      set box [$block getBBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        return 1
      }
    }
    return 0
  }

  set gaps {}
  foreach a $blocks {
    set ab [$a getBBox]
    foreach b $blocks {
      set bb [$b getBBox]
      set y0 [expr {max([$ab yMin], [$bb yMin])}]
      set y1 [expr {min([$ab yMax], [$bb yMax])}]
      if {$y1 > $y0 && [$bb xMin] > [$ab xMax]} {
        lappend gaps [list [$a getName] [$b getName] [$ab xMax] $y0 [$bb xMin] $y1 [expr {[$bb xMin] - [$ab xMax]}]]
      }
      set x0 [expr {max([$ab xMin], [$bb xMin])}]
      set x1 [expr {min([$ab xMax], [$bb xMax])}]
      if {$x1 > $x0 && [$bb yMin] > [$ab yMax]} {
        lappend gaps [list [$a getName] [$b getName] $x0 [$ab yMax] $x1 [$bb yMin] [expr {[$bb yMin] - [$ab yMax]}]]
      }
    }
    foreach edge {west east south north} {
      switch $edge {
        west  { set gap [list [$die xMin] [$ab yMin] [$ab xMin] [$ab yMax]] }
        east  { set gap [list [$ab xMax] [$ab yMin] [$die xMax] [$ab yMax]] }
        south { set gap [list [$ab xMin] [$die yMin] [$ab xMax] [$ab yMin]] }
        north { set gap [list [$ab xMin] [$ab yMax] [$ab xMax] [$die yMax]] }
      }
      lassign $gap x0 y0 x1 y1
      set width [expr {$edge == "west" || $edge == "east" ? $x1 - $x0 : $y1 - $y0}]
      if {$width > 0} {
        lappend gaps [list [$a getName] "$edge edge" $x0 $y0 $x1 $y1 $width]
      }
    }
  }

  set wrong {}
  set narrow 0
  set filled 0
  set report {}
  foreach gap $gaps {
    lassign $gap first second x0 y0 x1 y1 width
    set length [expr {$x1 - $x0 == $width ? $y1 - $y0 : $x1 - $x0}]
    if {$width > $length || [crossed $x0 $y0 $x1 $y1]} {
      continue
    }
    if {[microns $width] <= 50.0} {
      incr narrow
      continue
    }
    set fill [cell_fill $x0 $y0 $x1 $y1]
    lappend report [format "    %-28s %-28s %7.2f um wide  %5.1f%% cells" $first $second [microns $width] [expr {100.0 * $fill}]]
    if {$fill < 0.10} {
      lappend wrong [format "%s to %s, %.2f um, %.1f%% cells" $first $second [microns $width] [expr {100.0 * $fill}]]
    } else {
      incr filled
    }
  }
  result keep_outs [expr {[llength $wrong] == 0 && $narrow + $filled > 0}] \
    [expr {[llength $wrong] ? "empty and wider than 50 um: [join $wrong {; }]" : "$narrow channels of 50 um or less, $filled wider ones with logic"}]

  # -------------------------------------------------------------------------
  # Routing layers: top up to Metal5, lane up to Metal4
  # -------------------------------------------------------------------------
  set tech_layer [[[$top getDataBase] getTech] findRoutingLayer [$top getMaxRoutingLayer]]
  set recorded [expr {$tech_layer == "NULL" ? "none" : [$tech_layer getName]}]
  result top_routing_layer [expr {$::env(TOP_MAX_LAYER) == "Metal5" && $recorded == "Metal5"}] \
    "setting $::env(TOP_MAX_LAYER), database $recorded"
}

if {$lane == "NULL"} {
  result lane_routing_layer 0 "no lane database"
} else {
  set tech_layer [[[$lane getDataBase] getTech] findRoutingLayer [$lane getMaxRoutingLayer]]
  set recorded [expr {$tech_layer == "NULL" ? "none" : [$tech_layer getName]}]
  result lane_routing_layer [expr {$::env(LANE_MAX_LAYER) == "Metal4" && $recorded == "Metal4"}] \
    "setting '$::env(LANE_MAX_LAYER)', database $recorded"
}

# The lane's signal pins, as the top sees them in its abstract
if {$top != "NULL"} {
  set master [[$top getDataBase] findMaster vsr_lane]
  set high {}
  set pins 0
  if {$master != "NULL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} {
        continue
      }
      incr pins
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getRoutingLevel] > 4} {
            lappend high [$mterm getName]
          }
        }
      }
    }
  }
  result lane_pin_layers [expr {$pins > 0 && [llength $high] == 0}] \
    [expr {[llength $high] ? "above Metal4: [lrange [lsort -unique $high] 0 4]" : "$pins signal pins on Metal4 or below"}]
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
puts "Floorplan targets of $::env(CHECK_ODB)"
set failed 0
foreach entry $results {
  lassign $entry item verdict figure
  puts [format "%-20s %-4s %s" $item $verdict $figure]
  if {$verdict == "FAIL"} {
    incr failed
  }
}
if {[info exists report] && [llength $report]} {
  puts "Channels wider than 50 um:"
  puts [join $report "\n"]
}
if {$failed} {
  puts "FAIL floorplan_targets: $failed of [llength $results] items"
  exit 1
}
puts "PASS floorplan_targets: [llength $results] items"
exit 0

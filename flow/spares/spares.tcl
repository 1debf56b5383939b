# ===========================================================================
# spares.tcl : spare cell groups for metal-only changes
# ===========================================================================

# ---------------------------------------------------------------------------
# Group mix
# ---------------------------------------------------------------------------
set spare_logic {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_1 sg13g2_buf_1
  sg13g2_antennanp sg13g2_antennanp
}
set spare_register sg13g2_sdfrbpq_1

# Liberty's default_max_fanout, which binds the tie nets as well
set spare_tie_fanout 8

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------------------
# Cell centres
# ---------------------------------------------------------------------------
# Cells that global placement left over a macro are skipped, since they
# are legalized to the rows beside it
proc spare_write_centres {path} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set file [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    if {[string match spare_g\[0-9\]* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]} continue
    puts $file [format "%.2f %.2f" [spare_microns $x] [spare_microns $y]]
    incr count
  }
  close $file
  return $count
}

# ---------------------------------------------------------------------------
# Legal group sites
# ---------------------------------------------------------------------------
# Rows are cut around the macros, so a group that lies inside row segments
# lies off every macro. Fixed cells and groups already placed are kept clear.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
                                        [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  }
  return $rows
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Lowest row y and x of a legal box of the given widths, one row each,
# nearest to (x, y), or an empty list
proc spare_find_site {rows widths x y blocked} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set ys [lsort -integer [dict keys $rows]]
  set width [tcl::mathfunc::max {*}$widths]
  set count [llength $widths]
  set step [spare_um 2.0]
  set reach [spare_um 120.0]
  set best {}
  set best_distance {}
  foreach row_y $ys {
    set dy [expr {abs($row_y + $count * $height / 2 - $y)}]
    if {$dy > $reach} continue
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      set distance [expr {hypot($dx, $dy)}]
      if {$best_distance ne "" && $distance >= $best_distance} continue
      set x0 [expr {$x + $dx - $width / 2}]
      set fits 1
      set snapped {}
      for {set index 0} {$index < $count} {incr index} {
        set this_y [expr {$row_y + $index * $height}]
        if {![dict exists $rows $this_y]} {
          set fits 0
          break
        }
        set found 0
        foreach segment [dict get $rows $this_y] {
          lassign $segment s0 s1 orient site origin
          set sx [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
          if {$sx >= $s0 && $sx + [lindex $widths $index] <= $s1} {
            lappend snapped [list $sx $this_y $orient]
            set found 1
            break
          }
        }
        if {!$found} {
          set fits 0
          break
        }
      }
      if {!$fits} continue
      set box [list [expr {$x0 - $step}] $row_y [expr {$x0 + $width + $step}] [expr {$row_y + $count * $height}]]
      if {[spare_overlaps $box $blocked]} continue
      set best $snapped
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Clock of the spare registers
# ---------------------------------------------------------------------------
# Each group's registers join the gated clock whose sinks lie nearest, so
# that they draw no clock power while the block idles
proc spare_gate_sinks {gate_pattern} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {![string match $gate_pattern [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend points $x $y
    }
    lappend sinks [list $inst $net $points]
  }
  if {![llength $sinks]} {
    utl::error FLW 160 "spares: no clock gate matches $gate_pattern"
  }
  return $sinks
}

# A gate counts by its eighth-nearest sink, so that a lone register on its
# net (such as an arm's reset copy at the arm's mouth) does not draw the
# group to a tree whose leaves lie far away
proc spare_nearest_gate {sinks x y} {
  set best {}
  set best_distance {}
  foreach entry $sinks {
    lassign $entry gate net points
    set distances {}
    foreach {px py} $points {
      lappend distances [expr {hypot($px - $x, $py - $y)}]
    }
    set distances [lsort -real $distances]
    set distance [lindex $distances [expr {min(7, [llength $distances] - 1)}]]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $gate $net]
      set best_distance $distance
    }
  }
  return [list {*}$best $best_distance]
}

# ---------------------------------------------------------------------------
# Group insertion
# ---------------------------------------------------------------------------
proc spare_tie {block group kind index} {
  set master [[ord::get_db] findMaster sg13g2_tie$kind]
  set name "spare_${group}_tie${kind}$index"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
  return [list $inst $net]
}

# Inputs are tied at most spare_tie_fanout to a tie cell. Reset pins take the
# tie-high, which is filled up with logic inputs, and every other input is
# tied low. One tie-high and one tie-low per group stay unloaded for a
# change that needs a constant.
proc spare_insert_group {block group registers x y rows blocked sinks} {
  set masters [concat [lrepeat $registers $::spare_register] $::spare_logic]
  set widths {}
  set total 0
  foreach name $masters {
    set width [[[ord::get_db] findMaster $name] getWidth]
    lappend widths $width
    incr total $width
  }

  set pins {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {$name eq "sg13g2_antennanp"} continue
      lappend inputs [$mterm getName]
    }
    lappend pins $inputs
  }
  set high_count 0
  set low_count 0
  foreach inputs $pins {
    foreach pin $inputs {
      if {$pin eq "RESET_B"} {
        incr high_count
      } elseif {$pin ne "CLK"} {
        incr low_count
      }
    }
  }
  set fanout $::spare_tie_fanout
  set free_high [expr {$fanout - $high_count}]
  set low_ties [expr {($low_count - $free_high + $fanout - 1) / $fanout}]
  set tie_width [[[ord::get_db] findMaster sg13g2_tielo] getWidth]
  set tie_cells [expr {1 + $low_ties + 2}]
  incr total [expr {$tie_cells * $tie_width}]

  # Two rows of about equal width
  set half [expr {$total / 2}]
  set first 0
  set split 0
  foreach width $widths {
    if {$first + $width > $half && $split > 0} break
    incr first $width
    incr split
  }
  set second [expr {$total - $first}]
  set site [spare_find_site $rows [list $first $second] $x $y $blocked]
  if {![llength $site]} {
    utl::error FLW 161 [format "spares: no legal site for group %s near %.1f %.1f" \
      $group [spare_microns $x] [spare_microns $y]]
  }

  # Cells in row order: the registers and logic, then the ties
  set insts {}
  set roles {}
  foreach name $masters {
    lappend roles [string map {sg13g2_sdfrbpq_1 dff sg13g2_ {} _1 {}} $name]
  }
  set used {}
  foreach name $masters role $roles {
    set master [[ord::get_db] findMaster $name]
    if {[llength [lsearch -all $roles $role]] > 1} {
      dict incr used $role
      set role $role[expr {[dict get $used $role] - 1}]
    }
    lappend insts [odb::dbInst_create $block $master "spare_${group}_$role"]
  }
  lassign [spare_tie $block $group hi 0] high_inst high_net
  set low_insts {}
  set low_nets {}
  for {set tie 0} {$tie < $low_ties} {incr tie} {
    lassign [spare_tie $block $group lo $tie] inst net
    lappend low_insts $inst
    lappend low_nets $net
  }
  set spare_high [lindex [spare_tie $block $group hi 1] 0]
  set spare_low  [lindex [spare_tie $block $group lo $low_ties] 0]
  set all [concat $insts [list $high_inst] $low_insts [list $spare_high $spare_low]]

  # Beyond the reach of every gated tree the registers take the ungated
  # clock, and the clock tree stage hangs them on the nearest ungated root
  lassign [spare_nearest_gate $sinks $x $y] gate clock_net clock_distance
  set clock_name [$gate getName]
  if {$::spare_fallback ne "" && $clock_distance > [spare_um $::spare_reach]} {
    set clock_net [[$block findBTerm $::spare_fallback] getNet]
    set clock_name $::spare_fallback
  }
  set high_load 0
  set low_load 0
  foreach inst $insts inputs $pins {
    foreach pin $inputs {
      set iterm [$inst findITerm $pin]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
        odb::dbStringProperty_create $inst spare_clock $clock_name
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high_net
      } elseif {$high_load < $free_high && $pin ni {D SCD SCE}} {
        $iterm connect $high_net
        incr high_load
      } else {
        $iterm connect [lindex $low_nets [expr {$low_load % $low_ties}]]
        incr low_load
      }
    }
  }

  # Placement, fixed before legalisation
  set row 0
  set cursor [lindex $site 0 0]
  set position 0
  foreach inst $all {
    if {$position == $split} {
      set row 1
      set cursor [lindex $site 1 0]
    }
    lassign [lindex $site $row] sx sy orient
    $inst setOrient $orient
    $inst setLocation $cursor $sy
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst spare_group $group
    incr cursor [[$inst getMaster] getWidth]
    incr position
  }
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach inst $all {
    set box [$inst getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
  }
  set box [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
                [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
  return [list $box [llength $all] $clock_name $clock_distance]
}

# ---------------------------------------------------------------------------
# All groups of a level
# ---------------------------------------------------------------------------
# Sites come from a greedy cover of the placed cells, so that every cell
# lies within the radius of a group, and the largest distance from a cell
# to a group is measured again once the groups stand.
proc insert_spares {registers radius gate_pattern work report {fallback ""} {reach 150.0}} {
  set block [ord::get_db_block]
  set ::spare_fallback $fallback
  set ::spare_reach $reach
  file mkdir $work
  set cells [spare_write_centres $work/cells.txt]
  set sites_file $work/sites.txt
  exec python3 $::spare_dir/spare_sites.py $work/cells.txt $radius 20 $sites_file >@ stdout

  set rows [spare_rows]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sinks [spare_gate_sinks $gate_pattern]

  set file [open $sites_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set groups {}
  set number 0
  set cell_count 0
  foreach line $lines {
    lassign $line x y
    set group [format "g%02d" $number]
    lassign [spare_insert_group $block $group $registers [spare_um $x] [spare_um $y] \
               $rows $blocked $sinks] box count gate clock_distance
    lappend blocked $box
    lappend groups [list $group $box $count $gate $clock_distance]
    incr cell_count $count
    incr number
  }
  # Registers stay free of dont_touch, which stops the tree builder
  # (ODB-0370). The supply pins are joined first, because global_connect
  # passes over dont_touch cells.
  global_connect
  foreach inst [$block getInsts] {
    if {![string match spare_g\[0-9\]* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $::spare_register} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
      }
    }
  }

  set boxes [open $work/groups.txt w]
  foreach entry $groups {
    lassign $entry group box
    puts $boxes [join [lmap value $box {format %.2f [spare_microns $value]}] " "]
  }
  close $boxes
  set reach [exec python3 $::spare_dir/spare_distance.py $work/cells.txt $work/groups.txt]

  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_g\[0-9\]* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    }
  }
  set out [open $report w]
  puts $out [format "Spare groups      %d" [llength $groups]]
  puts $out [format "Spare cells       %d" $cell_count]
  puts $out [format "Spare area        %.1f um2" $area]
  puts $out "Largest distance  $reach"
  puts $out ""
  puts $out [format "%-6s %10s %10s %10s %10s %5s  %-34s %s" group x0 y0 x1 y1 cells "register clock" "eighth gated sink um"]
  foreach entry $groups {
    lassign $entry group box count gate clock_distance
    lassign [lmap value $box {spare_microns $value}] x0 y0 x1 y1
    puts $out [format "%-6s %10.2f %10.2f %10.2f %10.2f %5d  %-34s %.1f" $group $x0 $y0 $x1 $y1 \
      $count $gate [spare_microns $clock_distance]]
  }
  close $out
  utl::info FLW 162 [format "spares: %d groups, %d cells, %.1f um2, largest distance %s" \
    [llength $groups] $cell_count $area $reach]
  return $groups
}

set spare_dir [file dirname [file normalize [info script]]]

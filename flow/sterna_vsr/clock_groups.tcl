# ===========================================================================
# clock_groups.tcl : clock latency by group and at the port registers
# ===========================================================================

# A group is the set of clock sinks below one clock gate, channel or strip
# root, or below a clock port with no gate between. Clock buffers and
# inverters are followed up to that point.
proc clock_group_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net == "NULL"} {
      return "unconnected"
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [regexp {^(arm|strip|clk|lite|lane|sram)_root_} $name]} {
      return $name
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return $name
    }
    set net [$input getNet]
  }
  utl::error FLW 100 "clock path of [[$iterm getInst] getName] does not end"
}

# Insertion delay of a hardened block's clock pin, the mean of the rise and
# fall values of its max_clock_tree_path arc in a Liberty file
proc liberty_insertion {file_name pin} {
  set channel [open $file_name]
  set state pin
  set values {}
  while {[gets $channel line] >= 0} {
    switch $state {
      pin     { if {[string first "pin(\"$pin\")" $line] >= 0} { set state arc } }
      arc     { if {[string first max_clock_tree_path $line] >= 0} { set state values } }
      values  {
        if {[regexp {values\("([0-9.]+)"\)} $line -> value]} {
          lappend values $value
          if {[llength $values] == 2} break
        }
      }
    }
  }
  close $channel
  if {[llength $values] != 2} {
    utl::error FLW 101 "no max_clock_tree_path of pin $pin in $file_name"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock sinks: register and SRAM clock pins, and the lanes' clock pins with
# their insertion delay. Returns a list of {group pin arrival}.
proc clock_sinks {insertion} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "CLOCK" || [$iterm isOutputSignal]} {
        continue
      }
      set pin_name [$mterm getName]
      set offset 0.0
      set group ""
      if {[$master getName] == "vsr_lane"} {
        if {$pin_name != "clk"} continue
        set offset $insertion
        set group [$inst getName]
      } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
        continue
      } elseif {[$master isBlock]} {
        if {$pin_name != "A_CLK"} continue
      } elseif {![info exists ::clock_pin_of([$master getName])] || $::clock_pin_of([$master getName]) != $pin_name} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin == ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival == "" || $arrival > 1e10} continue
      if {$group == ""} {
        set group [clock_group_root $iterm]
      }
      lappend sinks [list $group [$inst getName]/$pin_name [expr {$arrival + $offset}]]
    }
  }
  return $sinks
}

# Clock pins of the sequential cells by master
proc find_clock_pins {} {
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[info exists ::clock_pin_of([$master getName])] || [$master isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set ::clock_pin_of([$master getName]) [get_property $pin lib_pin_name]
    }
  }
  foreach master {sg13g2_slgcp_1 sg13g2_lgcp_1} {
    set ::clock_pin_of($master) CLK
  }
}

# Registers at the ports: the first register behind each input and the last
# one ahead of each output
proc port_register_pins {} {
  set pins {}
  set inputs  [get_ports -quiet * -filter "direction == input"]
  set outputs [get_ports -quiet * -filter "direction == output"]
  set clocks  [get_ports -quiet {clk lite_clk scan_en}]
  set starts {}
  foreach port $inputs {
    if {[lsearch $clocks $port] < 0} {
      lappend starts $port
    }
  }
  set cells [concat [get_fanout -from $starts -endpoints_only -only_cells -flat] \
                    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst == "NULL" || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[info exists ::clock_pin_of($master)]} {
      lappend pins [$inst getName]/$::clock_pin_of($master)
    }
  }
  # By name, since the cells above were sorted by their handles' text
  return [lsort -unique $pins]
}

proc report_clock_groups {file_name insertion} {
  find_clock_pins
  set sinks [clock_sinks $insertion]
  foreach sink $sinks {
    lassign $sink group pin arrival
    lappend arrivals($group) $arrival
    set arrival_of($pin) $arrival
  }
  set out [open $file_name w]
  puts $out [format "%-36s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  set means {}
  foreach group [lsort -dictionary [array names arrivals]] {
    set values [lsort -real $arrivals($group)]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    lappend means $group $mean
    puts $out [format "%-36s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] \
      [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  # Each channel's SRAM clock pins against the channel's registers
  array set mean_of $means
  set offset_lines {}
  foreach group [lsort -dictionary [array names mean_of sram_root_*]] {
    set channel [string map {sram_root_ arm_root_} $group]
    if {[info exists mean_of($channel)]} {
      lappend offset_lines [format "  %-20s %6.3f ns ahead of %s" $group \
        [expr {$mean_of($channel) - $mean_of($group)}] $channel]
    }
  }
  if {[llength $offset_lines]} {
    puts $out ""
    puts $out "SRAM clock offsets"
    puts $out [join $offset_lines \n]
  }

  set port_values {}
  set port_pins {}
  foreach pin [port_register_pins] {
    if {[info exists arrival_of($pin)]} {
      lappend port_values $arrival_of($pin)
      lappend port_pins [list $arrival_of($pin) $pin]
    }
  }
  if {[llength $port_values]} {
    set port_values [lsort -real $port_values]
    set sum 0.0
    foreach value $port_values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $port_values]}]
    set worst 0.0
    foreach value $port_values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
    puts $out ""
    puts $out [format "port registers %d, min %.3f, mean %.3f, max %.3f, largest distance from the mean %.3f" \
      [llength $port_values] [lindex $port_values 0] $mean [lindex $port_values end] $worst]
    set port_pins [lsort -real -index 0 $port_pins]
    foreach item [concat [lrange $port_pins 0 4] [lrange $port_pins end-4 end]] {
      puts $out [format "  %8.3f %s" {*}$item]
    }
  }
  close $out
  puts [exec cat $file_name]
  return $means
}

# ---------------------------------------------------------------------------
# Latency trim
# ---------------------------------------------------------------------------
# Mean latency of each group of at least eight sinks, of each lane, and of
# the SRAM roots and the lanes' reset and enable copies
proc clock_group_means {insertion} {
  find_clock_pins
  foreach sink [clock_sinks $insertion] {
    lassign $sink group pin arrival
    lappend arrivals($group) $arrival
  }
  set means {}
  foreach group [array names arrivals] {
    if {[llength $arrivals($group)] < 8 && ![regexp {^(u_lane|sram_root_|lane_root_)} $group]} continue
    set sum 0.0
    foreach value $arrivals($group) {
      set sum [expr {$sum + $value}]
    }
    lappend means $group [expr {$sum / [llength $arrivals($group)]}]
  }
  return $means
}

# Clock input of a group's root: a lane's clock pin, a gate's clock pin or
# a root buffer's input
proc clock_group_input {group} {
  set inst [[ord::get_db_block] findInst $group]
  if {$inst == "NULL"} {
    return "NULL"
  }
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set below [gate_tree_input $inst]
    if {$below != "NULL"} {
      return $below
    }
  }
  foreach pin {clk CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# A gate whose buffer also feeds another group's root is padded below that
# branch, at the input of its own tree, so that the other group keeps its
# latency
proc gate_tree_input {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output == "NULL"} {
    return "NULL"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || ![string match gate_buf_* [[$iterm getInst] getName]]} continue
    set tree "NULL"
    set branches 0
    foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[regexp {^(arm|strip|clk|lite|lane|sram)_root_} [[$load getInst] getName]]} {
        incr branches
      } elseif {[$load getMTerm] != "NULL" && [[$load getMTerm] getName] == "A"} {
        set tree $load
      }
    }
    if {$branches > 0 && $tree != "NULL"} {
      return $tree
    }
  }
  return "NULL"
}

# Nearest point on a placement row, so that a clock cell placed along a wire
# that crosses a macro lands in the channel beside it
proc row_point {x y} {
  if {![info exists ::row_segments]} {
    set ::row_segments {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::row_segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  set best_distance {}
  foreach segment $::row_segments {
    lassign $segment x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 5000)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $px $y0]
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Clock paths round the macros
# ---------------------------------------------------------------------------
# The SRAMs leave a wire only Metal5 and the lanes none, so a clock wire
# whose straight line crosses a macro is routed round it. Cells placed
# along that straight line landed in the arm channels, from which the
# routed wires ran round the arms: 1,620 um where the placement estimate
# read 449 um, and 0.468 ns of slew at the slow corner on the global route
# (clkbuf_2_1_1_clk/A, the trunk in the west arm, run top-groute-43). Such
# a path takes an L whose two legs cross no macro, or else the shortest way
# round the macros on a grid.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # A gap under 30 um between two macros holds no rows and few tracks,
    # such as the 15 um between an arm's two macro pairs, and counts as
    # a macro too
    set narrow [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set gaps {}
    foreach a $boxes {
      lassign $a ax0 ay0 ax1 ay1
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x1 > $x0 && $by0 > $ay1 && $by0 - $ay1 < $narrow} {
          lappend gaps [list $x0 $ay1 $x1 $by0]
        }
        if {$y1 > $y0 && $bx0 > $ax1 && $bx0 - $ax1 < $narrow} {
          lappend gaps [list $ax1 $y0 $bx0 $y1]
        }
      }
    }
    set ::macro_boxes [concat $boxes $gaps]
    utl::info FLW 218 "clock paths avoid [llength $boxes] macros and [llength $gaps] narrow gaps between them"
  }
  return $::macro_boxes
}

# The centre square {x0 y0 x1 y1}: between the lanes' inner corners
proc centre_square {} {
  if {![info exists ::centre_square]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
    set lanes 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "vsr_lane"} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $mid_x} {
        set x0 [expr {max($x0, [$box xMax])}]
      } else {
        set x1 [expr {min($x1, [$box xMin])}]
      }
      if {[$box yMax] <= $mid_y} {
        set y0 [expr {max($y0, [$box yMax])}]
      } else {
        set y1 [expr {min($y1, [$box yMin])}]
      }
      incr lanes
    }
    if {$lanes != 4} {
      utl::error FLW 215 "$lanes lanes found for the centre square, not 4"
    }
    set ::centre_square [list $x0 $y0 $x1 $y1]
  }
  return $::centre_square
}

# Nearest point of the centre square, 10 um inside its edge
proc centre_point {x y} {
  lassign [centre_square] x0 y0 x1 y1
  set inset [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {min(max($x, $x0 + $inset), $x1 - $inset)}] \
               [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]]
}

proc in_centre {x y} {
  lassign [centre_square] x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# 1 where the straight line between two points passes over a macro or a
# narrow gap, more than 1 um inside it
proc crosses_macro {x0 y0 x1 y1} {
  set inset [[ord::get_db_block] getDbUnitsPerMicron]
  set steps 128
  for {set step 0} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    foreach box [macro_boxes] {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 + $inset && $x < $bx1 - $inset && $y > $by0 + $inset && $y < $by1 - $inset} {
        return 1
      }
    }
  }
  return 0
}

# Shortest path on a 10 um grid round the macros and narrow gaps, as
# corner points from start to end, or an empty list where none is found
proc grid_path {sx sy x y} {
  set block [ord::get_db_block]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set nx [expr {int(ceil(double([$die xMax] - [$die xMin]) / $step))}]
  set ny [expr {int(ceil(double([$die yMax] - [$die yMin]) / $step))}]
  if {![info exists ::grid_blocked]} {
    array set ::grid_blocked {}
    foreach box [macro_boxes] {
      lassign $box bx0 by0 bx1 by1
      for {set i [expr {max(0, ($bx0 - [$die xMin]) / $step)}]} {$i < min($nx, ($bx1 - [$die xMin]) / $step + 1)} {incr i} {
        set cx [expr {[$die xMin] + ($i + 0.5) * $step}]
        if {$cx <= $bx0 || $cx >= $bx1} continue
        for {set j [expr {max(0, ($by0 - [$die yMin]) / $step)}]} {$j < min($ny, ($by1 - [$die yMin]) / $step + 1)} {incr j} {
          set cy [expr {[$die yMin] + ($j + 0.5) * $step}]
          if {$cy > $by0 && $cy < $by1} {
            set ::grid_blocked([expr {$j * $nx + $i}]) 1
          }
        }
      }
    }
  }
  set si [expr {min($nx - 1, max(0, ($sx - [$die xMin]) / $step))}]
  set sj [expr {min($ny - 1, max(0, ($sy - [$die yMin]) / $step))}]
  set ti [expr {min($nx - 1, max(0, ($x - [$die xMin]) / $step))}]
  set tj [expr {min($ny - 1, max(0, ($y - [$die yMin]) / $step))}]
  set source [expr {$sj * $nx + $si}]
  set target [expr {$tj * $nx + $ti}]
  array set parent [list $source -1]
  set queue [list $source]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell == $target} break
    set i [expr {$cell % $nx}]
    set j [expr {$cell / $nx}]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} continue
      set next [expr {$nj * $nx + $ni}]
      if {[info exists parent($next)]} continue
      if {[info exists ::grid_blocked($next)] && $next != $target} continue
      set parent($next) $cell
      lappend queue $next
    }
  }
  if {![info exists parent($target)]} {
    return {}
  }
  set cells {}
  for {set cell $target} {$cell != -1} {set cell $parent($cell)} {
    set cells [linsert $cells 0 $cell]
  }
  # Corner points where the path turns, with the exact start and end
  set points [list $sx $sy]
  set last_di {}
  set last_dj {}
  foreach from [lrange $cells 0 end-1] to [lrange $cells 1 end] {
    set di [expr {$to % $nx - $from % $nx}]
    set dj [expr {$to / $nx - $from / $nx}]
    if {$last_di ne "" && ($di != $last_di || $dj != $last_dj)} {
      lappend points [expr {round([$die xMin] + ($from % $nx + 0.5) * $step)}] \
                     [expr {round([$die yMin] + ($from / $nx + 0.5) * $step)}]
    }
    set last_di $di
    set last_dj $dj
  }
  lappend points $x $y
  return $points
}

# Corner points of a clock wire's path, start and end included: the
# straight line, else an L of two clear legs, else the shortest way round
# on the grid, else the way by the centre
proc clock_path {sx sy x y} {
  if {![crosses_macro $sx $sy $x $y]} {
    return [list $sx $sy $x $y]
  }
  foreach {cx cy} [list $sx $y $x $sy] {
    if {![crosses_macro $sx $sy $cx $cy] && ![crosses_macro $cx $cy $x $y]} {
      return [list $sx $sy $cx $cy $x $y]
    }
  }
  set points [grid_path $sx $sy $x $y]
  if {[llength $points]} {
    return $points
  }
  set points [list $sx $sy]
  if {![in_centre $sx $sy]} {
    lappend points {*}[centre_point $sx $sy]
  }
  if {![in_centre $x $y]} {
    lappend points {*}[centre_point $x $y]
  }
  lappend points $x $y
  return $points
}

# The point at a fraction of a path's length, rounded to the DBU
proc path_point {points fraction} {
  set lengths {}
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set goal [expr {$total * $fraction}]
  set index 0
  foreach length $lengths {
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 3}]] x0 y0 x1 y1
    if {$goal <= $length || $index == [llength $lengths] - 1} {
      set part [expr {$length > 0 ? min(1.0, $goal / $length) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $part)}] [expr {round($y0 + ($y1 - $y0) * $part)}]]
    }
    set goal [expr {$goal - $length}]
    incr index
  }
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver != "NULL"} {
    lassign [$driver getAvgXY] ok x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      return [list $x $y]
    }
  }
  return {}
}

# A chain's stages stand along the line from the source's driver to the
# root, so that each stage drives a share of the wire. All at the root, the
# first stage took the whole wire and up to 0.22 ns of slew at the slow
# corner (release 1.2).
proc insert_clock_delay {iterm count name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set source [$iterm getNet]
  set inst   [$iterm getInst]
  set pin    [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] ok x y
  set start [driver_location $source]
  if {![llength $start]} {
    set start [list $x $y]
  }
  lassign $start sx sy
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set net [odb::dbNet_create $block ${name}_${stage}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    set fraction [expr {($stage + 1.0) / ($count + 1.0)}]
    lassign [row_point {*}[path_point [clock_path $sx $sy $x $y] $fraction]] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set source $net
  }
  [$inst findITerm $pin] connect $source
}

# ---------------------------------------------------------------------------
# Clock buffer sizes
# ---------------------------------------------------------------------------
# Sized for their loads, some tree buffers were too weak for their wires:
# the lanes' clock pins and the copies' roots beside them, the arm gates
# and the first stage of each trim chain came at 0.3 to 0.6 ns at the slow
# corner on the global route (run top-groute-34). Every clock buffer whose
# loads see more than the target is sized up a step. With estimate 0 the
# parasitics already loaded (an extraction) are used.
# Clock buffers short of the largest size whose loads see more than target
proc clock_sizable {target} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} continue
    set net [[$inst findITerm X] getNet]
    if {$net == "NULL" || [$net getSigType] != "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [pin_slew $iterm] > $target} {
        incr count
        break
      }
    }
  }
  return $count
}

proc repair_clock_slew {target {estimate 1}} {
  set block [ord::get_db_block]
  set steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set sized {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set step [lsearch $steps $master]
      if {$step < 0 || $step == [llength $steps] - 1} continue
      set net [[$inst findITerm X] getNet]
      if {$net == "NULL" || [$net getSigType] != "CLOCK"} continue
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin == ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $target} {
        lappend sized [list $inst [lindex $steps [expr {$step + 1}]]]
      }
    }
    if {[llength $sized] == 0} break
    foreach item $sized {
      lassign $item inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    incr resized [llength $sized]
    utl::info FLW 151 "clock slew pass $pass: [llength $sized] clock buffers sized up"
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $resized
}

# Clock network pins over the limit on the parasitics loaded
proc clock_slew_misses {limit} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[pin_slew $iterm] > $limit} {
        incr misses
      }
    }
  }
  return $misses
}

# ---------------------------------------------------------------------------
# Clock wire repeaters
# ---------------------------------------------------------------------------
# Clock pins whose edge is slower than the target on placement parasitics
# lie at the end of a long wire from a driver that is already the largest
# buffer, or that drives loads far apart. Such loads, with the far loads
# within 200 um of them, move to a chain of repeaters along the wire. Only
# the pins that miss get one: repeaters on every long wire padded the
# latest groups and raised the trim target above 4 ns (release 1.2).
proc pin_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin == ""} {
    return 0.0
  }
  return [get_property $pin slew_max]
}

# The wire's own share of the slew grows with the square of its length, so
# a load at slew s gets n repeaters in a chain, n + 1 = sqrt((s - s0) /
# (t - s0)) rounded up, with s0 the edge of a driver beside its load and t
# the target less a margin for the routed wire, which the placement
# estimate reads short. One repeater to a pass put three on the trunk, at
# 0.06 ns each, and 0.30 ns on every group's latency.
proc repair_clock_wires {target {passes 2} {tag ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set floor 0.03
  set aim [expr {$target - 0.01}]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {250 * $units}]
  set span  [expr {200 * $units}]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$tag eq ""} {
      estimate_parasitics -placement
    }
    set work {}
    foreach net [$block getNets] {
      if {[$net getSigType] != "CLOCK"} continue
      set start [driver_location $net]
      if {![llength $start]} continue
      lassign $start dx dy
      set driver [$net getFirstOutput]
      set driver_slew [expr {$driver != "NULL" ? [pin_slew $driver] : 0.0}]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}] [pin_slew $iterm]]
      }
      if {[llength $loads] < 1} continue
      set missed {}
      foreach load $loads {
        if {[lindex $load 4] > $target || $driver_slew > $target} {
          lappend missed $load
        }
      }
      if {![llength $missed]} continue
      set far [lindex [lsort -real -decreasing -index 3 $missed] 0]
      if {[lindex $far 3] < $reach} continue
      lassign $far far_iterm fx fy
      set cluster {}
      set slew $driver_slew
      foreach load $loads {
        lassign $load iterm x y distance load_slew
        if {abs($x - $fx) + abs($y - $fy) <= $span} {
          lappend cluster $load
          set slew [expr {max($slew, $load_slew)}]
        }
      }
      if {[llength $cluster] == [llength $loads] && [llength $loads] > 1} continue
      set count [expr {max(1, int(ceil(sqrt(($slew - $floor) / ($aim - $floor)))) - 1)}]
      lappend work [list $net $dx $dy $cluster $count]
    }
    if {![llength $work]} break
    foreach item $work {
      lassign $item net dx dy cluster count
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set cx [expr {$sum_x / [llength $cluster]}]
      set cy [expr {$sum_y / [llength $cluster]}]
      set base [string map {/ _ \\ {} [ {} ] {} . _} "clock_repeater_${tag}${pass}_[$net getName]"]
      set source $net
      for {set index 0} {$index < $count} {incr index} {
        set name ${base}_$index
        set repeater [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_clk]
        $out setSigType CLOCK
        [$repeater findITerm A] connect $source
        [$repeater findITerm X] connect $out
        set fraction [expr {($index + 1.0) / ($count + 1.0)}]
        lassign [row_point {*}[path_point [clock_path $dx $dy $cx $cy] $fraction]] rx ry
        $repeater setLocation $rx $ry
        $repeater setPlacementStatus PLACED
        set source $out
        incr added
        utl::info FLW 158 [format "clock repeater %s at %.1f %.1f, %d of %d toward %d loads of %s" $name \
          [expr {$rx / 1000.0}] [expr {$ry / 1000.0}] [expr {$index + 1}] $count [llength $cluster] [$net getName]]
      }
      foreach load $cluster {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin] connect $source
      }
    }
  }
  if {$tag eq ""} {
    estimate_parasitics -placement
  }
  return $added
}

# Every group that arrives more than tolerance before the latest one gets a
# chain of buffers at its root, in passes toward the same target: the first
# with a stage delay on the long side, so that no group passes the target,
# and the later ones with the stage delay that the pass before measured.
# A group whose root hangs below another group's (the east strip root below
# the streamer's gate) waits for the next pass when that group is padded:
# counted in the same pass, the parent's chain delayed it twice, and the
# east strip came out 1.3 ns after every other group (run top-cts-12).
proc clock_group_parent {group} {
  set input [clock_group_input $group]
  if {$input == "NULL" || [[$input getInst] getMaster] == "NULL" || [[[$input getInst] getMaster] isBlock]} {
    return ""
  }
  set parent [clock_group_root $input]
  return [expr {$parent eq $group ? "" : $parent}]
}

# offsets: pairs of a group pattern and a designed offset (ns): a group that
# matches is trimmed to the target less its offset, and is left out of the
# target itself.
proc group_offset {group offsets} {
  foreach {pattern value} $offsets {
    if {[string match $pattern $group]} {
      return $value
    }
  }
  return 0.0
}

proc trim_clock_groups {insertion tolerance tag {offsets {}}} {
  set stage_delay 0.16
  set inserted 0
  array set mean [clock_group_means $insertion]
  set target 0.0
  foreach group [array names mean] {
    if {[group_offset $group $offsets] == 0.0} {
      set target [expr {max($target, $mean($group))}]
    }
  }
  utl::info FLW 102 [format "clock trim target %.3f ns" $target]
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {$pass > 1} {
      array unset mean
      array set mean [clock_group_means $insertion]
      # Measured across each chain itself: a group's own mean also moves
      # when a chain takes a heavy root off a net that it shares
      set measured {}
      foreach group [array names padded] {
        set last  [get_property [get_pins $chain_end($group)] arrival_max_rise]
        set first [get_property [get_pins $chain_of($group)_0/A] arrival_max_rise]
        lappend measured [expr {($last - $first) / $padded($group)}]
      }
      if {[llength $measured]} {
        set stage_delay [expr {max(0.05, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
      }
      utl::info FLW 103 [format "clock trim: %.3f ns a stage measured" $stage_delay]
    }
    array unset padded
    array unset count_of
    array unset chain_of
    array unset chain_end
    foreach group [array names mean] {
      set gap [expr {$target - [group_offset $group $offsets] - $mean($group)}]
      set count [expr {int(floor($gap / $stage_delay + 0.25))}]
      if {$gap > $tolerance && $count > 0 && [clock_group_input $group] != "NULL"} {
        set count_of($group) $count
      }
    }
    foreach group [lsort -dictionary [array names mean]] {
      set gap [expr {$target - [group_offset $group $offsets] - $mean($group)}]
      set input [clock_group_input $group]
      if {![info exists count_of($group)]} {
        utl::info FLW 104 [format "clock trim pass %d: %-32s %.3f ns, %.3f ns early" $pass $group $mean($group) $gap]
        continue
      }
      set parent [clock_group_parent $group]
      if {$parent != "" && [info exists count_of($parent)]} {
        utl::info FLW 109 [format "clock trim pass %d: %-32s %.3f ns, %.3f ns early, waits for %s" \
          $pass $group $mean($group) $gap $parent]
        continue
      }
      set count $count_of($group)
      set name [string map {/ _ \\ {} [ {} ] {} . _} "trim_${tag}${pass}_$group"]
      insert_clock_delay $input $count $name
      set chain_of($group) $name
      set chain_end($group) "[[$input getInst] getName]/[[$input getMTerm] getName]"
      set padded($group) $count
      incr inserted $count
      utl::info FLW 105 [format "clock trim pass %d: %-32s %.3f ns, %.3f ns early, %d buffers" \
        $pass $group $mean($group) $gap $count]
    }
    estimate_parasitics -placement
  }
  return $inserted
}

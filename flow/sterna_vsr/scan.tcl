# ===========================================================================
# scan.tcl : top-level scan chains stitched by placement
# ===========================================================================

# The lanes bring their own chains on scan_in[7:0] and scan_out[7:0]. The
# top's flops form the chains on bits 8 to 11, three on clk and one on
# lite_clk. execute_dft_plan numbers its chains from 0, which would take the
# lanes' ports, so the top stitches its own.
set scan_chains {
  clk      {8 9 10}
  lite_clk {11}
}
set scan_band 40.0

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 60 "no port $name"
  }
  return [$bterm getNet]
}

# Clock port behind a flop's clock pin, through the clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm == "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

# A net with no load loses its driver, and the driver's inputs follow
proc scan_remove_dead {net} {
  if {[$net getBTermCount] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    utl::info FLW 66 "removed [$inst getName], which drove only a scan port"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead $input
  }
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $::scan_band]
  set south_end   [ord::microns_to_dbu $::centre_y0]
  set north_start [ord::microns_to_dbu $::centre_y1]
  set column_count [expr {[[$block getDieArea] xMax] / $band + 1}]

  # Scan flops by clock root, lanes aside
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_sdf* [$master getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $root]} {
      utl::error FLW 61 "scan flop [$inst getName] is clocked from '$root'"
    }
    # Rows of bands across the die between the south and north arms, and
    # columns of bands along the north and south channels, which run north
    # to south: rows there would cross every channel of the arm.
    lassign [$inst getLocation] x y
    if {$y < $south_end} {
      set row [expr {$x / $band}]
      set key [expr {$row % 2 ? -$y : $y}]
    } elseif {$y >= $north_start} {
      set row [expr {$x / $band + 2 * $column_count}]
      set key [expr {$row % 2 ? -$y : $y}]
    } else {
      set row [expr {($y - $south_end) / $band + $column_count}]
      set key [expr {$row % 2 ? -$x : $x}]
    }
    lappend flops($root) [list $row $key $inst]
  }

  set scan_enable [scan_port_net scan_en]
  foreach {root chains} $::scan_chains {
    if {![info exists flops($root)]} {
      utl::error FLW 62 "no scan flops on $root"
    }

    # One serpentine over the die in bands, cut into equal chains; a row
    # number orders the south columns, the middle rows and the north columns
    set order {}
    foreach entry [lsort -command scan_compare $flops($root)] {
      lappend order [lindex $entry 2]
    }
    set count [llength $chains]
    set length [expr {([llength $order] + $count - 1) / $count}]

    foreach chain $chains {
      set members [lrange $order 0 [expr {$length - 1}]]
      set order [lrange $order $length end]

      # A chain never ends on a reset synchronizer's first stage
      set last [lindex $members end]
      if {[regexp {reset.*sync1} [$last getName]]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
      }

      set previous [scan_port_net "scan_in\[$chain\]"]
      foreach inst $members {
        scan_connect $inst SCE $scan_enable
        scan_connect $inst SCD $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous == "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
          $output connect $previous
        }
      }

      # The RTL drives the top's scan_out bits from tie cells, through
      # buffers and possibly one net for all of them. The port leaves that
      # net for the last Q, and whatever drove only the port goes.
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set old_net [$bterm getNet]
      $bterm disconnect
      if {$old_net != "NULL"} {
        scan_remove_dead $old_net
      }
      $bterm connect $previous

      utl::info FLW 64 "scan chain $chain on $root: [llength $members] flops"
    }
  }

  # Ties that held the scan pins before stitching
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [llength [$net getITerms]] + [$net getBTermCount] == 1} {
        odb::dbInst_destroy $inst
        if {$net != "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
      break
    }
  }
  utl::info FLW 65 "$removed unloaded tie cells removed"
}

proc scan_compare {a b} {
  set row [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$row != 0} {
    return $row
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

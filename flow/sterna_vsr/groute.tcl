# ===========================================================================
# groute.tcl : top-level global route, congestion and repair
# ===========================================================================

read_db $::env(TOP_BUILD)/4_cts.odb
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Over the macros only Metal5 is open: their obstructions cover Metal1 and
# Metal3, and leave slots under 0.3 um on Metal2 and Metal4.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
                   -clock  $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# The global router counts those slots as capacity and sent wires through
# them, which the detailed router cannot use. Blockages on Metal2 to Metal4
# over every SRAM leave it Metal5 alone there.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The reserves are small. The north and south bank channels, whose long
# wires run on the vertical Metal2 and Metal4, overflowed along their length
# at 0.30 and 0.20 on Metal2 with 0.15 on Metal4.
set_global_routing_layer_adjustment Metal2 0.10
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
# Metal5 is the only layer over the SRAMs, where no cell pin needs it, and
# is a fifth used. At 0.10 its only overflow was 1 or 2 tracks in the
# gcells of the supply via pads over the turned macros, where wires cross
# from one channel of an arm to the other (89 edges, run top-groute-12).
set_global_routing_layer_adjustment Metal5 0.0

# ---------------------------------------------------------------------------
# Diodes at the lanes
# ---------------------------------------------------------------------------
# The lane's abstract carries no antenna areas, so the top's check cannot
# see a lane input's gate or a lane output's driver. Every net into a lane
# gets a diode beside the lane pin, and every gate that a lane drives gets
# one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master "lane_diode_$::diode_count"]
  incr ::diode_count
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $lane_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 81 "$diode_count diodes added at the lanes"
global_connect
detailed_placement -max_displacement {600 600}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Thirty rip-up rounds. With some thousand overflowing edges the fourteenth
# had not ended after ten minutes (runs top-groute-7 and -8); with the
# channels clear, 30 rounds take three minutes (run top-groute-14).
pin_access
file delete -force $::env(TOP_REPORTS)/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt

write_guides $::env(TOP_BUILD)/4_groute.guide

# ---------------------------------------------------------------------------
# Overflow by floorplan zone
# ---------------------------------------------------------------------------
# Zones in the order they are tested: bank channel mouths (the 50 um at the
# centre end of a channel and 50 um in front of it), bank channels, lane
# channels, over SRAMs, over lanes, I/O strips, centre, and the rest.
bank_macros macro
set zones {}
foreach arm {0 1 2 3} {
  foreach pair {0 1} {
    set low  [$macro([expr {4 * $arm + 2 * $pair}]) getBBox]
    set high [$macro([expr {4 * $arm + 2 * $pair + 1}]) getBBox]
    if {$arm == 0 || $arm == 2} {
      set channel [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
      set x [expr {$arm == 0 ? [$low xMax] : [$low xMin]}]
      set mouth [list [expr {$x - [um 50]}] [$low yMax] [expr {$x + [um 50]}] [$high yMin]]
    } else {
      set channel [list [$low xMax] [$low yMin] [$high xMin] [$low yMax]]
      set y [expr {$arm == 1 ? [$low yMin] : [$low yMax]}]
      set mouth [list [$low xMax] [expr {$y - [um 50]}] [$high xMin] [expr {$y + [um 50]}]]
    }
    lappend zones [list "channel mouth" $mouth] [list "bank channel" $channel]
  }
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $lane_master} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] > [$die xMin] + [um 100]}]
  set low  [expr {[$box yMin] > [$die yMin] + [um 100]}]
  set x0 [expr {$left ? [$box xMin] - [um 150] : [$box xMax]}]
  set y0 [expr {$low ? [$box yMin] - [um 150] : [$box yMax]}]
  lappend lane_channels [list $x0 [$box yMin] [expr {$x0 + [um 150]}] [$box yMax]]
  lappend lane_channels [list [$box xMin] $y0 [$box xMax] [expr {$y0 + [um 150]}]]
  lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set sram_boxes {}
foreach bank [array names macro] {
  set box [$macro($bank) getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [arm_box 0] wx0 wy0 wx1 wy1
lassign [arm_box 2] ex0 ey0 ex1 ey1
lassign [arm_box 1] nx0 ny0 nx1 ny1
lassign [arm_box 3] sx0 sy0 sx1 sy1

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc zone_of {x y} {
  foreach zone $::zones {
    if {[inside $x $y [lindex $zone 1]]} {
      return [lindex $zone 0]
    }
  }
  foreach box $::sram_boxes {
    if {[inside $x $y $box]} {
      return "over SRAMs"
    }
  }
  foreach box $::lane_boxes {
    if {[inside $x $y $box]} {
      return "over lanes"
    }
  }
  foreach box $::lane_channels {
    if {[inside $x $y $box]} {
      return "lane channel"
    }
  }
  if {$x < $::wx0 && $y >= $::wy0 && $y < $::wy1} {
    return "west I/O strip"
  }
  if {$x >= $::ex1 && $y >= $::ey0 && $y < $::ey1} {
    return "east I/O strip"
  }
  if {$x >= $::wx1 && $x < $::ex0 && $y >= $::sy1 && $y < $::ny0} {
    return "centre"
  }
  return "other"
}

# The router writes the report only when something overflows, and the old
# one was deleted before the route
if {[file exists $::env(TOP_REPORTS)/congestion.rpt]} {
  set report [open $::env(TOP_REPORTS)/congestion.rpt]
  foreach line [split [read $report] "\n"] {
    regexp {violation type: (\w+) congestion} $line -> kind
    regexp {overflow:(\d+)} $line -> overflow
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set zone [zone_of [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
      incr edges($zone,$kind) $overflow
      incr cells($zone)
    }
  }
  close $report
} else {
  utl::info FLW 85 "no congestion report: the global route has no overflow"
}
set out [open $::env(TOP_REPORTS)/congestion_zones.rpt w]
puts $out [format "%-16s %8s %12s %12s" zone gcells horizontal vertical]
foreach zone {"channel mouth" "bank channel" "lane channel" "over SRAMs" "over lanes" \
              "west I/O strip" "east I/O strip" "centre" "other"} {
  set count [expr {[info exists cells($zone)] ? $cells($zone) : 0}]
  set across [expr {[info exists edges($zone,Horizontal)] ? $edges($zone,Horizontal) : 0}]
  set up     [expr {[info exists edges($zone,Vertical)] ? $edges($zone,Vertical) : 0}]
  puts $out [format "%-16s %8d %12d %12d" $zone $count $across $up]
}
close $out
puts [exec cat $::env(TOP_REPORTS)/congestion_zones.rpt]

estimate_parasitics -global_routing
puts "At global route"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Detailed routing starts only from a global route with no more overflow
# than TOP_GROUTE_OVERFLOW allows (see top.mk)
set overflow 0
foreach zone [array names edges] {
  incr overflow $edges($zone)
}
utl::info FLW 82 "global route overflow: $overflow edges, allowed $::env(TOP_GROUTE_OVERFLOW)"
if {$overflow > $::env(TOP_GROUTE_OVERFLOW)} {
  write_db $::env(TOP_BUILD)/5_1_groute_overflow.odb
  utl::error FLW 80 "global route overflows on $overflow edges, see congestion_zones.rpt"
}

# ---------------------------------------------------------------------------
# Group latencies on the routed estimates
# ---------------------------------------------------------------------------
# The clock groups are trimmed after the tree only. Trimmed again here to
# the latest group, they came 0.4 ns later and the port registers spread
# more (0.30 against 0.24 ns from their mean, run top-groute-23).
source [file join [file dirname [info script]] clock_groups.tcl]
report_clock_groups $::env(TOP_REPORTS)/5_1_groute_groups.rpt [liberty_insertion $::env(LANE_LIB) clk]

# ---------------------------------------------------------------------------
# Repair on the routed estimates
# ---------------------------------------------------------------------------
# The incremental routes after each repair allow the overflow that the
# first one left (GRT-0232 otherwise), and count it again below. Slew and
# capacitance keep a margin for detours and antenna diodes. The scan enable
# is freed for repair_design: under its functional case analysis the
# repair passed over its tree, whose last branch had 4.12 ns of slew with
# two antenna diodes on it at sign-off (run top-signoff-3). The same repair
# runs again once the diodes are in.
set slew_margin 30
set cap_margin  30
proc repair_electrical {report} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement -max_displacement {600 600}
  global_route -end_incremental -allow_congestion -congestion_report_file $report
}
repair_electrical $::env(TOP_REPORTS)/congestion_design.rpt

# Setup is repaired to 0.10 ns. At 0.05 ns the routed top kept only the
# margin itself, +0.049 ns at sign-off (release 1.1).
estimate_parasitics -global_routing
set setup_margin 0.10
set hold_margin  0.03
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement -max_displacement {600 600}
file delete -force $::env(TOP_REPORTS)/congestion_timing.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $::env(TOP_REPORTS)/congestion_timing.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement -max_displacement {600 600}
global_connect
file delete -force $::env(TOP_REPORTS)/congestion_antenna.rpt
repair_electrical $::env(TOP_REPORTS)/congestion_antenna.rpt
global_connect
check_placement -verbose
check_antennas -report_file $::env(TOP_REPORTS)/5_1_antennas.rpt

# Overflow after the repairs, from the last incremental route's report
# (the router writes no report when nothing overflows)
set overflow 0
if {[file exists $::env(TOP_REPORTS)/congestion_antenna.rpt]} {
  set report [open $::env(TOP_REPORTS)/congestion_antenna.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $report
}
utl::info FLW 83 "global route overflow after repair: $overflow edges, allowed $::env(TOP_GROUTE_OVERFLOW)"
if {$overflow > $::env(TOP_GROUTE_OVERFLOW)} {
  write_db $::env(TOP_BUILD)/5_1_groute_overflow.odb
  utl::error FLW 84 "global route overflows on $overflow edges after repair"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "After repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $::env(TOP_REPORTS)/5_1_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $::env(TOP_REPORTS)/5_1_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(TOP_REPORTS)/5_1_groute_electrical.rpt
source [file join [file dirname [info script]] .. reports clock_pin_slew.tcl]
report_clock_pin_slew $::env(TOP_REPORTS)/5_1_groute_clock_slew.rpt 0.15
report_design_area

write_db $::env(TOP_BUILD)/5_1_groute.odb

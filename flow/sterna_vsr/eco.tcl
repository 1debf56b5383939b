# ===========================================================================
# eco.tcl : timing repair on the routed top, with extracted parasitics
# ===========================================================================

read_db $::env(TOP_BUILD)/5_route.odb
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] .. reports clock_pin_slew.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)

# TOP_ECO_REPAIR=0 passes the routed database on unchanged
if {$::env(TOP_ECO_REPAIR) == 0} {
  utl::warn FLW 96 "TOP_ECO_REPAIR=0: the routed database goes on without timing repair"
  write_db $build/5_eco.odb
  exit
}

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
                   -clock  $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# ---------------------------------------------------------------------------
# Extraction and slacks
# ---------------------------------------------------------------------------
# extract_parasitics rewrites the wire of every net as one ordered path from
# its driver (odb orderWires). The router reads such a path wrongly where it
# turns into a pin end without extension, and stops on a diagonal (DRT-1010,
# run top-eco-1). Each routed database is therefore extracted in a session
# of its own, so that the wires in this one stay as the router wrote them.
set spef $build/5_eco_input.spef
proc extract {odb} {
  set script_file $::build/5_eco_extract.tcl
  set script [open $script_file w]
  puts $script "read_db $odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $script "write_spef $::spef"
  close $script
  file delete -force $::spef
  puts [exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script_file 2>@1]
  file delete -force $script_file sterna_vsr.totCap
  if {![file exists $::spef]} {
    utl::error FLW 97 "the extraction of $odb wrote no SPEF"
  }
  read_corner_spef $::spef
}

proc report_slacks {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -slack_max 0 -format end -group_path_count 20
  report_checks -path_delay min -slack_max 0 -format end -group_path_count 20
  utl::info FLW 89 [format "%d setup and %d hold endpoints fail, %d slew and %d capacitance violations" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Shift mode holds scan_en at 1 and times the chains' SCD pins
proc shift_mode {} {
  read_sdc $::env(TOP_SHIFT_SDC)
  set_propagated_clock [all_clocks]
}
proc func_mode {} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Wires that the router misreads
# ---------------------------------------------------------------------------
# The router reads a wire segment by segment and ends a segment at a turn
# only when the next point has no extension. A path that turns into such a
# point, as orderWires writes them, comes out as one diagonal (DRT-1010).
# This copy of the reader's rule finds the nets that it would misread, so
# that their wires are routed again instead.
proc misread_nets {} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    $decoder begin $wire
    set code [$decoder next]
    set turn 0
    set end_x -1
    set end_y -1
    set next_x 0
    set next_y 0
    while {$code != $odb::dbWireDecoder_END_DECODE} {
      if {$turn} {
        set begin [list $end_x $end_y]
      } else {
        set begin {}
      }
      set end {}
      set turn 0
      set path_end 0
      while {!$path_end} {
        if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
          if {$code == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
          } else {
            set point [lrange [$decoder getPoint_ext] 0 1]
          }
          if {$begin == {}} {
            set begin $point
          } else {
            set end $point
          }
        } elseif {($code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA)
                  && $begin == {}} {
          set begin [list $next_x $next_y]
        }
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_POINT && $end != {}} {
          set x [lindex [$decoder getPoint] 0]
          set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == $x)}]
        }
        if {$code <= $odb::dbWireDecoder_VWIRE || $code == $odb::dbWireDecoder_VIA
            || $code == $odb::dbWireDecoder_TECH_VIA || $code == $odb::dbWireDecoder_END_DECODE
            || $turn} {
          if {$end != {}} {
            lassign $end next_x next_y
          } else {
            lassign $begin next_x next_y
          }
          set path_end 1
        }
      }
      if {$end != {}} {
        lassign $end end_x end_y
        if {[lindex $begin 0] != $end_x && [lindex $begin 1] != $end_y} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# ---------------------------------------------------------------------------
# lite_clk alignment
# ---------------------------------------------------------------------------
# The lite root's trim chain is sized on placement parasitics, and after
# routing lite_clk's port registers came 0.44 ns after clk's at the slow
# corner (release 1.1). Each round measures the lag on the extraction and
# takes stages off the chain, or adds them, to bring it within half a stage.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc lite_lag {} {
  find_clock_pins
  foreach sink [clock_sinks [liberty_insertion $::env(LANE_LIB) clk]] {
    lassign $sink group pin arrival
    set arrival_of($pin) $arrival
    set group_of($pin) $group
  }
  set lite {}
  set core {}
  foreach pin [port_register_pins] {
    if {![info exists arrival_of($pin)]} continue
    if {$group_of($pin) eq "lite_root_west"} {
      lappend lite $arrival_of($pin)
    } else {
      lappend core $arrival_of($pin)
    }
  }
  if {[llength $lite] == 0 || [llength $core] == 0} {
    utl::error FLW 147 "no port registers of lite_clk or of clk found"
  }
  return [expr {[mean $lite] - [mean $core]}]
}

# Stages to add (positive) or take off (negative) at the lite root, from the
# delay of the last stage on the extraction
proc lite_stages {lag} {
  set block [ord::get_db_block]
  set input [[$block findInst lite_root_west] findITerm A]
  set driver [[[$input getNet] getFirstOutput] getInst]
  set stage [expr {[get_property [get_pins lite_root_west/A] arrival_max_rise] -
                   [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  set count [expr {-int(round($lag / $stage))}]
  utl::info FLW 148 [format "lite_clk lag %.3f ns, %.3f ns a trim stage, %d stages" $lag $stage $count]
  return $count
}

proc align_lite {count} {
  set block [ord::get_db_block]
  set input [[$block findInst lite_root_west] findITerm A]
  if {$count > 0} {
    insert_clock_delay $input $count trim_eco_lite_root_west
    return
  }
  for {set stage 0} {$stage < -$count} {incr stage} {
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match trim_*lite_root_west_* [$driver getName]]} {
      utl::error FLW 149 "lite_root_west is driven by [$driver getName], not a trim stage"
    }
    set source [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $source
  }
}

# ---------------------------------------------------------------------------
# Detailed route round
# ---------------------------------------------------------------------------
# Each round checks the wires first. A pin left without an access point
# (DRT-1231) on a net that kept its wire stops the router during its first
# passes: that net's wire is destroyed and the round is run again.
set route_args [list -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
proc route_round {} {
  set block [ord::get_db_block]
  set nets [misread_nets]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 98 "[llength $nets] nets with wires that the router would misread, rerouted"
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $log]
    if {$message != "DRT-1231" || $attempt == 3 || $pins == {}} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL"} {
        error $message
      }
      utl::warn FLW 99 "pin $pin without access: wire of [[$iterm getNet] getName] rerouted"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

# Cells that keep their place in a legalisation are locked, since each one
# moved costs the wires of all its nets
proc lock_cells {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Diodes beside the pins of the check's report. Returns the number of nets
# with violations; a report that does not name that many nets stops the stage.
set diode_count 0
proc add_antenna_diodes {report_file} {
  set block [ord::get_db_block]
  file delete -force $report_file
  set count [check_antennas -report_file $report_file]
  if {$count == 0} {
    return 0
  }
  set report [open $report_file]
  set nets {}
  set pins {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      lappend pins $name
    }
  }
  close $report
  if {[llength $nets] != $count || [llength $pins] < $count} {
    utl::error FLW 110 "antenna report $report_file names [llength $nets] nets and [llength $pins] pins for $count violations"
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  set gate_pins {}
  # Every gate input of a reported net gets a diode, not only the pins that
  # the check names: the new route of the net could otherwise put another of
  # its pins over the limit, which it did with diodes on the named pins
  # alone (44, 16 and 10 nets in three passes, release-make-8)
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst == "NULL"} {
      utl::error FLW 111 "antenna report pin $pin not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp"} {
        dict set gate_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
  foreach {pin iterm} $gate_pins {
    if {[info exists ::diode_at($pin)]} {
      continue
    }
    set ::diode_at($pin) 1
    set diode [odb::dbInst_create $block $master "eco_diode_$::diode_count"]
    incr ::diode_count
    [$diode findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set diodes [$diode getName] 1
  }
  set locked [lock_cells $diodes]
  detailed_placement -max_displacement {200 200}
  unlock_cells $locked
  global_connect
  foreach name $nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 112 "antenna report net $name not in the database"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 113 "[dict size $diodes] diodes on $count nets with antenna violations"
  return $count
}

# ---------------------------------------------------------------------------
# Slew, capacitance and fanout on the extraction
# ---------------------------------------------------------------------------
# repair_design here added 187 buffers whose antenna diodes broke the route
# (top-eco-7), and the global-route stage left a few misses that only the
# extraction shows: SRAM data pins 60 um from their a21oi_1 drivers over
# the pins' 0.595 ns, and a buffer with ten loads (top-signoff-3,
# top-groute-25). Each driver of a pin over its slew or capacitance limit
# is sized one step up in its family; a driver with more than 8 loads,
# antenna diodes aside (as sign-off counts them), drives groups of them
# through new buffers. Returns the number of cells changed.
proc next_size {master_name} {
  if {![regexp {^(sg13g2_\w+_)(\d+)$} $master_name -> family size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $family$bigger] != "NULL"} {
      return $family$bigger
    }
  }
  return ""
}

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin == ""} {
    if {[get_ports -quiet $pin_name] != ""} {
      return "NULL"
    }
    utl::error FLW 114 "electrical report pin $pin_name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

# Loads of a driver's net as sign-off counts them: input pins, antenna
# diodes aside, as {x name} pairs
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Pins over or within 2% of their own slew or capacitance limit, and
# drivers over the fanout limit, as {kind pin} pairs. Sign-off read one pin
# at 300.6 fF against 300 fF that this stage read at 300 fF or less
# (top-eco-12, top-signoff-5); each pin keeps its own Liberty limit, since
# a design-level set_max_capacitance replaced the larger limits of strong
# cells and sized 334 of them (top-eco-13).
#
# OpenSTA prints no slack for a fanout of one over the limit ("8 9
# (VIOLATED)"), and such a row was once passed over unread, so that a clock
# root with nine loads reached sign-off (release-make-2). A row without a
# slack takes limit minus value, and a row of the report that does not
# parse stops the stage. Fanout counts antenna diodes, which sign-off
# leaves out, so a fanout row stands only where the driver's net has more
# loads than the limit without them.
set electrical_margin 0.02
proc electrical_rows {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 500 -no_line_splits
  set text [sta::redirect_string_end]
  set kind ""
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> word]} {
      set kind $word
    } elseif {[regexp {\((VIOLATED|MET)\)\s*$} $line]} {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(?:([-0-9.]+)\s+)?\((VIOLATED|MET)\)\s*$} $line -> pin limit value slack]} {
        utl::error FLW 121 "electrical report line not understood: $line"
      }
      if {$kind == ""} {
        utl::error FLW 115 "electrical report line before its section: $line"
      }
      if {$slack == ""} {
        set slack [expr {$limit - $value}]
      }
      set margin [expr {$kind == "fanout" ? 0.0 : $::electrical_margin * $limit}]
      if {$slack >= $margin} {
        continue
      }
      if {$kind == "fanout"} {
        set pin_handle [get_pins -quiet $pin]
        if {$pin_handle == ""} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin_handle] getNet]
        if {$net == "NULL" || [llength [signal_loads $net]] <= $limit} {
          continue
        }
      }
      lappend rows $kind $pin
    }
  }
  return $rows
}

proc repair_electrical_pins {} {
  set block [ord::get_db_block]
  set resize {}
  set split {}
  foreach {kind pin} [electrical_rows] {
    set inst [driver_of $pin]
    if {$inst == "NULL" || [[$inst getMaster] isBlock]} {
      utl::warn FLW 116 "no cell drives $pin ($kind): left"
      continue
    }
    if {$kind == "fanout"} {
      dict set split [$inst getName] $pin
    } else {
      dict set resize [$inst getName] $kind
    }
  }
  set changed 0
  foreach name [dict keys $resize] {
    set inst [$block findInst $name]
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger != ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
      incr changed
      continue
    }
    # No larger size (an o21ai_1, an a221oi_1, an a21oi_2): the cell drives
    # its net through a new sg13g2_buf_8 beside it
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
        set output $iterm
      }
    }
    if {$output == "" || [string match *lgcp* [[$inst getMaster] getName]]} {
      utl::warn FLW 117 "$name ([[$inst getMaster] getName]) has no larger size: left"
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$output getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$::round\_$changed -net_name eco_slew_net_$::round\_$changed
    incr changed
  }
  # A net with n loads over the limit L is split into g groups of at most
  # L loads, each behind a new buffer, with the driver keeping L - g loads,
  # so that no pin is left over the limit (moving half of 16 loads left
  # the driver with 9, release-make-2). A clock net moves all its loads,
  # so that every sink keeps the same number of stages. Groups are formed
  # in order of x, so that each buffer serves loads that lie together.
  set index 0
  set limit 8
  foreach {name pin} $split {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set loads [lsort -integer -index 0 [signal_loads $net]]
    set count [llength $loads]
    if {$count <= $limit} continue
    if {[$net getSigType] == "CLOCK"} {
      set groups [expr {($count + $limit - 1) / $limit}]
      set keep 0
      set cell sg13g2_buf_8
    } else {
      set groups [expr {($count - $limit + $limit - 2) / ($limit - 1)}]
      set keep [expr {$limit - $groups}]
      set cell sg13g2_buf_4
    }
    if {$keep < 0 || $groups > $limit} {
      utl::error FLW 122 "[$net getName]: $count loads cannot be split under a fanout of $limit"
    }
    set moved [lrange $loads $keep end]
    set size [expr {([llength $moved] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set pins {}
      foreach pair [lrange $moved [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        lappend pins [lindex $pair 1]
      }
      if {![llength $pins]} continue
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name eco_fanout_$::round\_$index\_$group -net_name eco_fanout_net_$::round\_$index\_$group
      incr changed
    }
    incr index
  }
  utl::info FLW 118 "electrical repair: [dict size $resize] drivers over slew or capacitance, $index nets split for fanout, $changed cells changed"
  return $changed
}

# Weak drivers of long wires on failing setup paths. repair_timing sizes
# them where a larger size exists, but cannot rebuffer on the extraction
# (RSZ-0075): on the streamer's gather paths an a221oi_1, an o21ai_1 and
# a nand3_1 each drove 100 to 170 fF with over 2 ns of slew and stayed
# there (top-eco-10). Each driver on the worst setup paths whose output
# net holds more than 40 fF with more than 0.5 ns of slew at the slow
# corner drives that net through a new sg13g2_buf_4 beside it. Returns
# the number of buffers.
proc buffer_weak_drivers {max_buffers} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \((\S+)\)} $line -> cap slew pin cell]} {
      continue
    }
    if {$cap <= 0.040 || $slew <= 0.5 || [string match sg13g2_buf_* $cell]} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {![$iterm isOutputSignal] || [[$iterm getNet] getSigType] != "SIGNAL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getInst]
    if {[dict size $nets] >= $max_buffers} break
  }
  set index 0
  foreach {name inst} $nets {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$::round\_$index -net_name eco_drive_net_$::round\_$index
    incr index
  }
  utl::info FLW 119 "$index weak drivers of long wires on failing setup paths buffered"
  return $index
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# A round extracts the last routed database, repairs it and routes it again.
# The new wires leave a few endpoints short of the repair's estimates, so
# later rounds take those: on top-eco-10 the second round started at
# -0.251 ns after the first had repaired to -0.129 ns.
set rounds       3
set setup_margin 0.10
set clock_slew_limit  0.15
set clock_slew_target 0.13
set setup_gain   0.005
set hold_margin  0.05
set previous_setup {}
set routed     $build/5_route.odb
set drc_report $reports/5_route_drc.rpt
for {set round 1} {1} {incr round} {
  extract $routed
  report_slacks "Round $round, extracted"
  report_clock_pin_slew $reports/5_eco_clock_slew_$round.rpt 0.15
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  shift_mode
  set shift_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  func_mode
  set lag [lite_lag]
  set lite_count [lite_stages $lag]
  utl::info FLW 91 [format "round %d: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, lite_clk lag %.3f ns" \
    $round $setup_slack $hold_slack $shift_hold $lag]

  # Nets with DRC markers after the last detailed route
  if {![file exists $drc_report]} {
    utl::error FLW 93 "no DRC report of the detailed route: $drc_report"
  }
  set drc_nets {}
  set report [open $drc_report]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {![string match net:* $name]} {
      lappend drc_nets $name
    }
  }
  close $report
  set drc_nets [lsort -unique $drc_nets]
  utl::info FLW 94 "[llength $drc_nets] nets with DRC markers after detailed routing"

  # Fanout rows stand only where the loads without antenna diodes are over
  # the limit (electrical_rows), so every row calls for a round
  set electrical [expr {[llength [electrical_rows]] / 2}]
  set clock_misses [clock_slew_misses $clock_slew_limit]
  set clock_sizable [clock_sizable $clock_slew_target]
  utl::info FLW 159 "$clock_misses clock network pins over $clock_slew_limit ns of slew, $clock_sizable clock buffers to size up"
  utl::info FLW 120 "$electrical pins over or within [expr {round($electrical_margin * 100)}]% of their slew or capacitance limit, or over the fanout limit"
  # Setup is repaired to its margin. A round whose repair gained nothing on
  # the round before ends the loop once setup is met.
  set clean [expr {$hold_slack >= 0 && $shift_hold >= 0 && [llength $drc_nets] == 0 && $electrical == 0 &&
                   $lite_count == 0 && ($clock_misses == 0 || $clock_sizable == 0)}]
  if {$clean && $setup_slack >= $setup_margin} {
    utl::info FLW 92 [format "round %d: setup %.3f ns at its margin, no repair needed" $round $setup_slack]
    break
  }
  if {$clean && $setup_slack >= 0 && $previous_setup ne "" && $setup_slack <= $previous_setup + $setup_gain} {
    utl::info FLW 157 [format "round %d: setup %.3f ns, short of its %.2f ns margin, the last round gained %.3f ns" \
      $round $setup_slack $setup_margin [expr {$setup_slack - $previous_setup}]]
    break
  }
  set previous_setup $setup_slack
  if {$round > $rounds} {
    utl::warn FLW 86 "timing or routing still fails after $rounds repair rounds"
    break
  }

  # Cells and net pins before the repair, without the fill
  remove_fillers
  array unset before
  array unset pins_before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  # Repair in both modes. Buffer removal is left out because it crashed the
  # second round's setup repair (signal 11 in UnbufferMove, run top-eco-5).
  # Slew and capacitance are left to the stages before routing: the 187
  # buffers of a repair_design here gave 34 antenna violations, and the
  # detailed route after their diodes stopped on congested guides (DRT-0352,
  # runs top-eco-4 and top-eco-7).
  global_route -start_incremental
  if {$lite_count != 0} {
    align_lite $lite_count
  }
  repair_electrical_pins
  buffer_weak_drivers 60
  repair_clock_slew $clock_slew_target 0

  # Repeaters move their loads' latency, so they go in with the first round
  # only, and the later rounds repair the timing that they shift
  if {$round == 1} {
    repair_clock_wires $clock_slew_target 1 eco${round}_
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  shift_mode
  repair_timing -hold -hold_margin $hold_margin
  func_mode

  # Only new and resized cells move in legalisation
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] != [[$inst getMaster] getName]} {
      dict set movable $name 1
    }
  }
  set locked [lock_cells $movable]
  detailed_placement -max_displacement {200 200}
  unlock_cells $locked
  global_connect

  # Nets of new, resized or moved cells
  set touched {}
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists before($name)] && $before($name) == $now} {
      continue
    }
    if {![info exists before($name)]} {
      incr new_cells
    } elseif {[lindex $before($name) 0] != [lindex $now 0]} {
      incr resized_cells
    } else {
      incr moved_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed_cells [expr {[array size before] + $new_cells - [llength [$block getInsts]]}]

  # Nets whose pins changed, such as the loads of a removed buffer
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]} {
      dict set touched $name $net
    }
  }

  foreach name $drc_nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 95 "net $name of the DRC report is not in the database"
    }
    dict set touched $name $net
  }

  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 90 [format "round %d: %d nets rerouted, %d new, %d resized, %d moved and %d removed cells" \
    $round [dict size $touched] $new_cells $resized_cells $moved_cells $removed_cells]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/congestion_eco.rpt

  route_round

  # Rerouted long nets can break the antenna rules again. repair_antennas
  # routes its diodes globally on its own, marks the guides in congested
  # gcells, and the router then refuses them (DRT-0352, runs top-eco-4,
  # top-eco-7 and top-eco-9, the last with diodes only on 2 nets). The
  # diodes therefore go in as the repair's cells do: one beside each pin
  # that the check names, inside an incremental global route.
  #
  # The cumulative limits are held below the rules' for this check as in
  # the route stage (antenna.tcl), and put back before the database is
  # written.
  set car_limits [tighten_cumulative_limits $::antenna_margin]
  #
  # The round count is tested before the check: tested after it, a fourth
  # check put diodes in and took the wires off their nets with no detailed
  # route to follow (release-make-8, whose ECO found 44, 16 and 10 nets in
  # turn with the lowered limits).
  set antenna_rounds 0
  while {$antenna_rounds < 3 && [add_antenna_diodes $reports/5_eco_antennas_$round.rpt]} {
    route_round
    incr antenna_rounds
  }
  check_antennas -report_file $reports/5_eco_antennas.rpt
  restore_cumulative_limits $car_limits

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  write_db $build/5_eco.odb
  set routed     $build/5_eco.odb
  set drc_report $reports/5_eco_drc.rpt
}

if {$routed eq "$build/5_route.odb"} {
  write_db $build/5_eco.odb
}
file delete -force $spef

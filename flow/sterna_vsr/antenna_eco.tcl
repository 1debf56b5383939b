# ===========================================================================
# antenna_eco.tcl : antenna repair on the routed top after timing repair
# ===========================================================================

read_db $::env(TOP_BUILD)/5_eco.odb
source [file join [file dirname [info script]] antenna.tcl]

set block   [ord::get_db_block]
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
                   -clock  $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------
# A hold buffer that the ECO stage puts in front of a gate moves the gate's
# pin onto a new net, and the diode that an earlier round put beside that
# pin stays on the old net. The ECO stage gives a pin one diode only, so the
# pin was left over the limit: 305.85 against 200 on Metal3 at
# u_bank[2].bank/request_inc[2] behind a hold buffer 586 um away
# (release-make-16). Here every gate input of a reported net gets a diode
# unless that net already has one from this stage beside the same pin.
set diode_count 0
proc add_diodes {report_file} {
  set block [ord::get_db_block]
  file delete -force $report_file
  set count [check_antennas -report_file $report_file]
  if {$count == 0} {
    return 0
  }
  set report [open $report_file]
  set nets {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $report
  set nets [lsort -unique $nets]
  if {[llength $nets] != $count} {
    utl::error FLW 206 "antenna report $report_file names [llength $nets] nets for $count violations"
  }

  remove_fillers
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 207 "antenna report net $name not in the database"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] == "sg13g2_antennanp"} {
        continue
      }
      set key "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[info exists ::diode_at($key)]} {
        continue
      }
      set ::diode_at($key) 1
      set diode [odb::dbInst_create $block $master "antenna_eco_diode_$::diode_count"]
      incr ::diode_count
      [$diode findITerm A] connect $net
      lassign [$iterm getAvgXY] ok x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      dict set diodes [$diode getName] 1
    }
  }
  if {[dict size $diodes] == 0} {
    utl::error FLW 208 "$count nets over the antenna limit, and every gate pin on them already has a diode of this stage"
  }

  # Only the new diodes move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $diodes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 209 "[dict size $diodes] diodes on $count nets with antenna violations"
  return $count
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# A pin left without an access point (DRT-1231) on a net that kept its wire
# stops the router during its first passes: that net's wire is destroyed
# and the route is run again.
proc route {} {
  set block [ord::get_db_block]
  set drc_report $::reports/5_antenna_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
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
      utl::warn FLW 210 "pin $pin without access: wire of [[$iterm getNet] getName] rerouted"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  if {![file exists $drc_report]} {
    utl::error FLW 211 "no DRC report of the detailed route: $drc_report"
  }
  if {[file size $drc_report] != 0} {
    utl::error FLW 212 "the detailed route left violations, see $drc_report"
  }
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# The check runs with the cumulative limits below the rules', as in the
# route and ECO stages, and the rules' limits are put back before the
# database is written. A database without violations passes unchanged.
set car_limits [tighten_cumulative_limits $::antenna_margin]
set rounds 0
while {[add_diodes $reports/5_antenna_$rounds.rpt]} {
  route
  incr rounds
  if {$rounds == 3} {
    break
  }
}
set remaining [check_antennas -report_file $reports/5_antenna.rpt]
restore_cumulative_limits $car_limits
if {$remaining != 0} {
  utl::error FLW 213 "$remaining nets over the antenna limit after $rounds rounds, see $reports/5_antenna.rpt"
}
utl::info FLW 214 "$diode_count diodes in $rounds rounds, no antenna violation left"

if {$rounds > 0} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
write_db $build/5_antenna.odb

# ===========================================================================
# eco.tcl : timing repair on the routed top, with extracted parasitics
# ===========================================================================

# The routed database is extracted, and what setup and hold still miss at
# either corner, in the functional and the shift constraints, is repaired:
# the fill is taken out, the repair cells are legalised, the wires of every
# net whose pins were added, moved or resized are removed, and those nets
# are routed again globally and in detail. Unchanged nets keep their wires.
read_db $::env(TOP_BUILD)/5_route.odb
source [file join [file dirname [info script]] timing.tcl]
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

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(TOP_BUILD)/5_eco_input.spef
  foreach corner $::top_corners {
    read_spef -corner $corner $::env(TOP_BUILD)/5_eco_input.spef
  }
  file delete -force sterna_vsr.totCap
}

proc report_slacks {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

extract
report_slacks "Routed, extracted"

# Nothing to repair: the routed database goes on as it is. Shift mode's
# hold is read as well.
proc hold_slack_shift {} {
  read_sdc $::env(TOP_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  return $slack
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set shift_hold  [hold_slack_shift]
utl::info FLW 91 [format "routed: setup %.3f ns, hold %.3f ns, shift hold %.3f ns" \
  $setup_slack $hold_slack $shift_hold]
# Nets that the detailed route left with DRC markers are routed again too
set drc_nets {}
if {![file exists $reports/5_route_drc.rpt]} {
  utl::error FLW 93 "no DRC report of the detailed route: $reports/5_route_drc.rpt"
}
set report [open $reports/5_route_drc.rpt]
foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
  if {![string match net:* $name]} {
    lappend drc_nets $name
  }
}
close $report
set drc_nets [lsort -unique $drc_nets]
utl::info FLW 94 "[llength $drc_nets] nets with DRC markers after detailed routing"
if {$setup_slack >= 0 && $hold_slack >= 0 && $shift_hold >= 0 && [llength $drc_nets] == 0} {
  utl::info FLW 92 "no repair needed"
  file delete -force $build/5_eco_input.spef
  write_db $build/5_eco.odb
  exit
}

# Cells before the repair: master and location of each
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set setup_margin 0.05
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Shift mode holds scan_en at 1 and times the chains' SCD pins
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

detailed_placement -max_displacement {200 200}
global_connect

# Nets whose pins changed: on new, resized or moved cells
set touched {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) == $now} {
    continue
  }
  if {![info exists before($name)]} {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $drc_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 95 "net $name of the DRC report is not in the database"
  }
  dict set touched $name $net
}
# Nets that lost every pin, or were split by a new buffer
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] == "NULL" && [llength [$net getITerms]] + [$net getBTermCount] > 1} {
    dict set touched [$net getName] $net
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 90 "[dict size $touched] nets rerouted, $new_cells new cells"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 5 \
  -verbose 1

# ---------------------------------------------------------------------------
# Antennas and fill
# ---------------------------------------------------------------------------
check_antennas -report_file $reports/5_eco_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

extract
report_slacks "After the repair, extracted"
file delete -force $build/5_eco_input.spef
write_db $build/5_eco.odb

# ===========================================================================
# finish.tcl : lane final database, netlist, parasitics and SDC
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane 5_route
read_built_constraints

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches
global_connect
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/6_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
file delete -force vsr_lane.totCap

foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------
write_sdc -no_timestamp $build/6_final.sdc

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_corner_slacks
foreach corner $corners {
  report_clock_skew -scenes $corner > $reports/6_final_skew_$corner.rpt
  report_clock_latency -scenes $corner > $reports/6_final_latency_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes fast \
  -fields {slew cap fanout} -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/6_final_electrical.rpt
report_design_area

# ===========================================================================
# finish.tcl : top-level final database, netlist, parasitics and SDC
# ===========================================================================

read_db $::env(TOP_BUILD)/5_antenna.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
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
file delete -force sterna_vsr.totCap

read_corner_spef $build/6_final.spef

# The port delays count from the registers' mean clock arrival, which the
# SDC finds only with the parasitics read: read before them, the input
# paths were timed from 3.73 ns instead of about 4.6 ns (top-eco-11's final
# reports, hold -0.29 ns at scan_in[10] where the stage read +0.05 ns)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------
write_sdc -no_timestamp $build/6_final.sdc

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $top_corners {
  report_clock_skew -scenes $corner > $reports/6_final_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/6_final_electrical.rpt
report_design_area

# Clock latency by group at the slow corner
source [file join [file dirname [info script]] clock_groups.tcl]
report_clock_groups $reports/6_final_groups.rpt [liberty_insertion $::env(LANE_LIB) clk]

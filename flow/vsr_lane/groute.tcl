# ===========================================================================
# groute.tcl : lane global routing, repair and antenna diodes
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane 4_cts
read_built_constraints

set reports $build/reports
file mkdir $reports
file delete -force {*}[glob -nocomplain $reports/5_1_congestion*.rpt]

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# A large reserve on Metal2 keeps room for pin access there, which is what
# slows detailed routing on this kit. Metal3 is the lane's only horizontal
# layer, so it keeps a small reserve. At 0.5 the east edge, where the
# triangle pins and their input buffers meet, overflowed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
puts "At global route"
report_corner_slacks

# ---------------------------------------------------------------------------
# Repair on the routed estimates
# ---------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
set setup_margin 0.05
set hold_margin  0.03
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A ratio margin of 30% leaves room for the detailed router's detours
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "After repair"
report_corner_slacks

report_checks -path_delay max -group_path_count 20 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $reports/5_1_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes fast \
  -fields {slew cap fanout} -digits 3 > $reports/5_1_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/5_1_groute_electrical.rpt
report_design_area

write_db $build/5_1_groute.odb

# ===========================================================================
# cts.tcl : lane clock tree and timing repair
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane 3_place
read_constraints

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree hangs from the output of the lane's own clock gate. The kit's
# Liberty limits every net to a fanout of 8, clock nets included, so leaf
# clusters hold 8 sinks at most.
set cluster_size     8
set buffer_distance  100
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -distance_between_buffers $buffer_distance -repair_clock_nets

# The SDC is read again so that the port delays take their reference pin
read_built_constraints
estimate_parasitics -placement

puts "Before repair"
report_corner_slacks

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Setup aims past zero, since global routing reads about half a nanosecond
# worse than placement on this kit. Hold is repaired with both corners
# loaded and a small margin for the routed wires.
set setup_margin 0.3
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
puts "After repair"
report_corner_slacks

file mkdir $build/reports
set reports $build/reports
foreach corner $corners {
  report_clock_skew -scenes $corner > $reports/4_cts_skew_$corner.rpt
  report_clock_latency -scenes $corner > $reports/4_cts_latency_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes fast \
  -fields {slew cap fanout} -digits 3 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_cts_electrical.rpt
report_design_area

write_db $build/4_cts.odb

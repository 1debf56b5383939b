# ===========================================================================
# abstract.tcl : lane LEF and one Liberty view for the top level
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. views port_clocks.tcl]

set source $::env(LANE_ABSTRACT_SOURCE)
set view   $::env(LANE_VIEW)
read_lane $source

# ---------------------------------------------------------------------------
# Physical view
# ---------------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/vsr_lane.lef
  exit
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
# Only the clock is defined. The lane's SDC drives its ports with a buffer,
# and write_timing_model would count that buffer into every arc, which makes
# hold at the top look better than it is. Port delays, loads and derates are
# set aside by write_timing_model itself.
create_clock -name clk -period 8.333 [get_ports clk]

# A database from before the clock tree gets a provisional tree in this
# session only. Without one, write_timing_model takes the gated clock net with
# its 3,000 unbuffered sinks as the clock tree path (37.8 ns at the slow
# corner), which makes every lane pin look 38 ns late at the top.
if {[string index $source 0] < 4} {
  set_wire_rc -clock  -layer Metal4
  set_wire_rc -signal -layer Metal3
  clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers 100
}
set_propagated_clock [all_clocks]

# The final database has extracted parasitics, earlier ones the placement
# estimate
if {[string index $source 0] >= 6} {
  read_spef $build/$source.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name vsr_lane_$view -cell_name vsr_lane \
  $build/vsr_lane_$view.lib.raw

# The top balances its tree against the max clock tree arc, so the arcs
# are set to the span of the lane's port registers, as in the hand-off
# views, rather than of every register
set port_clocks [port_clock_arrivals]
write_port_clock_table $build/logs/4_abstract_$view.clocks $port_clocks
write_port_clock_arcs $build/vsr_lane_$view.lib.raw vsr_lane $port_clocks
file rename -force $build/vsr_lane_$view.lib.raw $build/vsr_lane_$view.lib

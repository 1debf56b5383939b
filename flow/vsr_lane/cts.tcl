# ===========================================================================
# cts.tcl : lane clock tree and timing repair
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane 3_place
read_constraints

# ---------------------------------------------------------------------------
# Clock input buffer
# ---------------------------------------------------------------------------
# The clock pin lies 580 um from the clock gate at the lane's centre, and
# the port's driver gave 0.21 ns of slew at the gate at the slow corner. A
# sg13g2_buf_16 beside the pin drives that wire instead.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_pin_buf]
set pin_net [odb::dbNet_create $block clk_pin]
$pin_net setSigType CLOCK
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
foreach load $loads {
  lassign $load inst pin
  [$inst findITerm $pin] connect $pin_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm X] connect $pin_net
set pin_box [$clock_port getBBox]
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 10000}]
$pin_buffer setPlacementStatus PLACED
global_connect
detailed_placement
utl::info FLW 145 "clock pin buffer at [$pin_buffer getLocation] drives [llength $loads] clock pins"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree hangs from the output of the lane's own clock gate. The kit's
# Liberty limits every net to a fanout of 8, clock nets included, so leaf
# clusters hold 8 sinks at most. Each level is sized for its load: a
# sg13g2_buf_16 root, sg13g2_buf_8 in the H-tree, sg13g2_buf_4 at the
# leaves. The tree builder's dummy loads are left out, because they only
# add switched capacitance.
set cluster_size     8
set buffer_distance  200
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -distance_between_buffers $buffer_distance -repair_clock_nets \
  -dont_use_dummy_load

# The tree builder gives the H-tree's last level the root's master. Those
# buffers drive three or four leaf buffers each and take the tree's master.
set tree_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_net [[[$block findInst u_clock_gate.u_gate] findITerm GCLK] getNet]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set input [[$inst findITerm A] getNet]
  if {$input == "NULL" || $input == $gate_net} continue
  if {[$input getSigType] ne "CLOCK"} continue
  $inst swapMaster $tree_master
  incr resized
}
utl::info FLW 140 "$resized clock buffers below the root set to sg13g2_buf_8"

# Placement leaves the clock gate beside the clock pin, where its weak output
# would drive the wire to the tree's root. The gate is moved beside the root.
set clock_gate [$block findInst u_clock_gate.u_gate]
foreach iterm [[[$clock_gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    set tree_root [$iterm getInst]
  }
}
lassign [$tree_root getLocation] root_x root_y
$clock_gate setLocation $root_x [expr {$root_y - 4000}]
utl::info FLW 146 "clock gate moved beside [$tree_root getName]"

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

# The scan enable's path to the clock gate sets the worst slack with the
# enable free, so the functional paths are repaired again under the
# functional case analysis, to a margin that keeps the lane's slack of
# release 1.1 (+0.857 ns at sign-off) once routed.
set functional_margin 1.0
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $functional_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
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

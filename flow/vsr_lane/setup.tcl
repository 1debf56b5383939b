# ===========================================================================
# setup.tcl : libraries, corners and layer settings of the lane stages
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(LANE_BUILD)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# LANE_CORNERS names one corner for the timing views, which must each be
# written alone, and slow and fast for the layout stages.
array set corner_lib {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set corners $::env(LANE_CORNERS)

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/$corner_lib($corner)
  }
} else {
  read_liberty $platform/lib/$corner_lib($corners)
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
proc read_lane {stage} {
  global platform build
  if {$stage eq "synth"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_verilog $build/1_synth.v
    link_design vsr_lane
  } else {
    read_db $build/$stage.odb

    # Metal1 carries the cells' pins and the rails
    set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
  }
  source $platform/setRC.tcl

  # Latch clock gates, the signal-hold cell and the second reset flop are
  # never inserted by repair. The RTL's own sg13g2_slgcp_1 stays in place.
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Functional constraints with scan_en free, so that the shift paths are
# repaired along with the functional ones
proc read_constraints {} {
  read_sdc $::env(LANE_SDC)
  unset_case_analysis [get_ports scan_en]
}

# Once the tree is built, the port budgets count from the registers' mean
# clock arrival, which the SDC finds only with clock_tree_built set
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc report_corner_slacks {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "Corner %-4s  setup %7.3f ns  tns %8.3f ns  hold %7.3f ns  tns %8.3f ns" \
            $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# The lane sits in the south-west quadrant as R0, so its north and east
# edges face the centre. Signal pins stay within 250 um of the north-east
# corner, Metal4 on the north edge and Metal3 on the east edge.
proc place_lane_pins {} {
  set reach 250
  set die    [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  place_pins -hor_layers Metal3 -ver_layers Metal4 \
    -exclude left:* -exclude bottom:* \
    -exclude top:0-[expr {$width - $reach}] \
    -exclude right:0-[expr {$height - $reach}]
}

# ===========================================================================
# timing.tcl : libraries, constraints and parasitics of the top
# ===========================================================================

set platform $::env(TOP_PLATFORM)

# Placement times the slow corner alone. The clock tree and later stages set
# TOP_CORNERS to "slow fast", so that hold is repaired at the fast corner.
set top_corners slow
if {[info exists ::env(TOP_CORNERS)]} {
  set top_corners $::env(TOP_CORNERS)
}
array set corner_libs [list \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(TOP_SRAM_LIB) $::env(LANE_LIB)] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(TOP_SRAM_LIB_FAST) $::env(LANE_LIB_FAST)]]

if {[llength $top_corners] > 1} {
  define_corners {*}$top_corners
  foreach corner $top_corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $corner_libs($top_corners) {
    read_liberty $lib
  }
}

# Scan enable stays at its functional value here. Freed, it would join the
# reset and output paths of func mode, which are false there, and the shift
# mode's hold is repaired from its own SDC after the clock tree.
read_sdc $::env(TOP_SDC)

source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

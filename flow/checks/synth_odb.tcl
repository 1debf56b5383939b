# ===========================================================================
# synth_odb.tcl : database of the synthesized top netlist, without layout
# ===========================================================================

# Usage: SYNTH_NETLIST=<netlist> SYNTH_ODB=<database> LANE_LEF=<lane LEF>
#        openroad -exit synth_odb.tcl
# Reads the synthesized netlist (before scan insertion and any layout stage)
# into a database of its own, so that the sign-off command's rtl check can
# compare it with the RTL (make check-top-rtl-synth). A missing input stops
# the script with an error.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach name {SYNTH_NETLIST SYNTH_ODB LANE_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth_odb: $name is not set"
  }
}
foreach file [list $::env(SYNTH_NETLIST) $::env(LANE_LEF)] {
  if {![file exists $file]} {
    error "synth_odb: $file does not exist"
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(LANE_LEF)
read_verilog $::env(SYNTH_NETLIST)
link_design sterna_vsr
write_db $::env(SYNTH_ODB)
puts "synth_odb: [llength [[ord::get_db_block] getInsts]] instances written to $::env(SYNTH_ODB)"

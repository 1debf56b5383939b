# ===========================================================================
# place.tcl : lane global placement, repair and legal placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane 2_floorplan
read_constraints

set density 0.75

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -skip_io -density $density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Two chains on the RTL's own scan ports, stitched in placement order. The
# stitch takes scan_out from the RTL's tie cells, which are then removed.
set_dft_config -max_chains 2 -clock_mixing no_mix \
  -scan_enable_name_pattern {scan_en} \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
execute_dft_plan
report_dft_plan

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
  set output [$inst findITerm L_LO]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "Removing unloaded tie [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Pins again, now against the placed cells
place_lane_pins

# Timing-driven placement is chosen by LANE_TIMING_DRIVEN
set placement_mode {}
if {$::env(LANE_TIMING_DRIVEN)} {
  set placement_mode -timing_driven
}
global_placement -density $density {*}$placement_mode
write_db $build/3_1_global_place.odb

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
# Repair aims 0.2 ns past zero because legalization gives some of it back
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
detailed_placement
optimize_mirroring

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# One register a group keeps the placed utilization inside its band. The
# cells that the groups cover move aside in one more legalisation.
source [file join [file dirname [info script]] .. spares spares.tcl]
file mkdir $build/reports
insert_spares 1 135 * $build/spares $build/reports/3_spares.rpt
detailed_placement

# Buffers from repair join the supply nets
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $build/reports/3_place_setup.rpt
report_worst_slack -max
report_tns -max
report_design_area
report_design_area > $build/reports/3_place_area.rpt

write_db $build/3_place.odb

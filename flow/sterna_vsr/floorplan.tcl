# ===========================================================================
# floorplan.tcl : die, rows and tracks of the top level
# ===========================================================================

set platform $::env(TOP_PLATFORM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(LANE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_verilog $::env(TOP_NETLIST)
link_design sterna_vsr

source [file join [file dirname [info script]] geometry.tcl]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# Every flop becomes its scan twin here, because scan_replace crashes on
# this kit once the power grid exists. The chains are stitched after the
# first global placement.
scan_replace

# ---------------------------------------------------------------------------
# Die and rows
# ---------------------------------------------------------------------------
# The north and south arms and the lanes stand on the die edge, outside the
# core, and the pins sit over the I/O strips.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y \
                   [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]

# ---------------------------------------------------------------------------
# Routing tracks
# ---------------------------------------------------------------------------
# The platform's tracks miss the cell grid, so Metal1 to Metal5 use the site
# width across and the Metal1 pitch up, which both divide the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

file mkdir $::env(TOP_REPORTS)
report_geometry $::env(TOP_REPORTS)/floorplan_dimensions.rpt

write_db $::env(TOP_BUILD)/2_floorplan.odb

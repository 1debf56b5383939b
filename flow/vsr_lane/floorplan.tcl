# ===========================================================================
# floorplan.tcl : lane outline, pins, scan flops and power grid
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane synth
read_constraints

# ---------------------------------------------------------------------------
# Netlist clean-up
# ---------------------------------------------------------------------------
# ABC's buffers are sized for a wire load that placement does not have.
# repair_design buffers again from the placed wires.
remove_buffers

# ---------------------------------------------------------------------------
# Scan flops and tie cells
# ---------------------------------------------------------------------------
# The flops are swapped before the power grid is built, since scan_replace
# crashes on this kit once the grid exists. Chains are stitched after the
# first global placement.
scan_replace

# Every flop of this kit has a reset pin, so each flop without a reset gets
# a tie cell of its own
set tie_separation 10
repair_tie_fanout -separation $tie_separation [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $tie_separation [get_lib_pins */sg13g2_tiehi/L_HI]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The outline is sized for 57% of the cells after scan replacement and tie
# insertion, which add about a fifth to the synthesized area. Placement
# repair adds about 2% more, so the placed lane sits near 58%. A core 0.9
# times as high as it is wide keeps the lane close to its quadrant of the
# top, and the top's I/O strips grow by the few microns it overhangs. Sides
# are whole sites across and whole rows up, and the die adds a margin of
# whole tracks for the pins.
set utilization 0.57
set aspect      0.9
set site_width  0.48
set row_height  3.78
set margin_x    [expr {10 * 0.48}]
set margin_y    3.78

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                  * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area   [expr {$cell_area / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
set die_width   [expr {$core_width  + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
                                       [expr {$margin_y + $core_height}]]

puts [format "Lane outline: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $core_width $core_height $die_width $die_height]

# ---------------------------------------------------------------------------
# Routing tracks
# ---------------------------------------------------------------------------
# The platform's tracks miss the cell grid. Metal1 to Metal5 take the site
# width across and the Metal1 pitch up, which divides the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
place_lane_pins

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane_grid -voltage_domains CORE -pins TopMetal1

# Metal1 rails under every row boundary and TopMetal1 straps carrying the
# lane's supply pins, joined by via stacks. Metal5 runs parallel to the
# rails, so its straps cross TopMetal1 only and the rails reach them through
# TopMetal1.
#
# The Metal5 straps lie in the middle of a row, clear of the stacks' Metal5
# pads. pdngen counts a Metal5 strap over a rail as an obstruction to that
# rail's stacks, even on the same net, and stops when it cannot repair the
# rail (PDN-0179). A Metal1 to Metal5 connect is not used because it lays one
# via array along the whole rail, which Metal2 to Metal4 cannot cross.
add_pdn_stripe -grid lane_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer Metal5    -width 2.2  -pitch 37.8 -offset 9.45
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_connect -grid lane_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid lane_grid -layers {Metal5 TopMetal1}
pdngen

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
report_design_area
write_db $build/2_floorplan.odb

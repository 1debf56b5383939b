# ===========================================================================
# pdn.tcl : top-level supply grid
# ===========================================================================

read_db $::env(TOP_BUILD)/2_pins.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Metal1 rails join TopMetal1 through stacked vias, so TopMetal1 stays sparse
# to leave Metal2 to Metal5 to the signals. TopMetal2 carries the block pins
# and runs at a 30 um pitch over the whole die, which puts a 4 um power
# stripe over the 39 um VDD! band of every west and east SRAM (the band
# along the pin edge, VDDARRAY! beyond it).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
# Stripe offsets count from the core, which lies 3.84 um (x) and 3.78 um (y)
# inside the die: TopMetal1 starts 10 um and TopMetal2 6 um from the die edge.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 45.6 -offset 6.16 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 30.0 -offset 2.22 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------
# The supply pins run on Metal4 across the macro's short side. The stacked
# vias up to the crossing stripes leave only their pads on Metal5, which
# stays free for signals over the macros. The west and east macros take
# the core's TopMetal2 stripes: stripes of their own would clear the core
# grid off the macro on both top layers and leave them unconnected.
define_pdn_grid -macro -name sram_west_east -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -orient {R0 MX R180 MY} -grid_over_pg_pins
add_pdn_connect -grid sram_west_east -layers {Metal4 TopMetal2}

# Turned macros need TopMetal1 across their pins, at the same pitch. Their
# stripes end at the macro's edge, where the core's own, on another pitch,
# began 1.23 um away (TM1.b wants 1.64), so the core grid keeps 3 um off.
define_pdn_grid -macro -name sram_north_south -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo 3.0
add_pdn_stripe -grid sram_north_south -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 2.0
add_pdn_connect -grid sram_north_south -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_north_south -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# A lane brings its own TopMetal1 straps as pins, and the top's TopMetal2
# stripes cross them. The core grid's TopMetal1 must not run over a lane,
# so each lane gets a TopMetal1 blockage while the grid is built.
define_pdn_grid -macro -name lanes -cells vsr_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

set block [ord::get_db_block]
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set lane_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "vsr_lane"} {
    set box [$inst getBBox]
    lappend lane_blockages [odb::dbObstruction_create $block $topmetal1 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach blockage $lane_blockages {
  odb::dbObstruction_destroy $blockage
}

write_db $::env(TOP_BUILD)/2_pdn.odb

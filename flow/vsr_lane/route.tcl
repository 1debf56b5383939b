# ===========================================================================
# route.tcl : lane detailed routing, antenna repair and filler cells
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
read_lane 5_1_groute
read_built_constraints

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set route_args [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_args

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Each round of diodes routes again. Three rounds are enough for the few
# nets that the global-route repair leaves.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/5_route_antennas.rpt

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------
# Plain fill only, since the kit's decap cells break M1.b beside routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Timing is reported from extracted parasitics in the final stage
report_design_area

write_db $build/5_route.odb

# ===========================================================================
# route.tcl : top-level detailed routing, antennas and filler cells
# ===========================================================================

read_db $::env(TOP_BUILD)/5_1_groute.odb
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] antenna.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set reports $::env(TOP_REPORTS)

# The router takes its layers from set_routing_layers
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
                   -clock  $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set route_args [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# With the cumulative limits a margin below the rules' (antenna.tcl); the
# pass count is tested first, so that no repair is left without its route
set car_limits [tighten_cumulative_limits $antenna_margin]
set rounds 0
while {$rounds < 3 && [check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/5_route_antennas.rpt
restore_cumulative_limits $car_limits

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------
# Plain fill only, since the kit's decap cells break M1.b beside routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

write_db $::env(TOP_BUILD)/5_route.odb

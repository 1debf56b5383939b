# ===========================================================================
# vsr_lane.func.sdc : lane partition, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Clock slew at the register clock pins, at every corner. Slews at the slow
# corner run about 1.4 times the typical ones, so the limit keeps the
# typical corner near 110 ps, inside sign-off's 150 ps there. The timer
# stores a clock-path limit without checking it, so
# flow/reports/clock_slew.tcl checks it.
set_max_transition 0.15 -clock_path [get_clocks clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable is held low in functional operation. The layout flow lifts this
# case so that repair also sees the shift paths.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The cycle is split at every port between the lane and the top, counted from
# the lane's mean clock arrival. The top's wiring takes 4.2 ns of an input
# and 7.083 ns of an output, so the lane has 3.883 ns to reach its
# flip-flops and 1.0 ns to leave them. The scan ports keep 1.5 ns in the
# lane, because the chains enter and leave the top through its own scan
# ports, whose 3.0 ns of external delay the top's side also carries.
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# Reset and clock enable
set control_inputs [get_ports {rst_n clk_en}]
set_input_delay  {*}$lane_clock -max 4.2 $control_inputs
set_input_delay  {*}$lane_clock -min 0.0 $control_inputs

# Coefficient bus
set coef_inputs [get_ports {coef_valid coef_index[*] coef_data[*]}]
set_input_delay  {*}$lane_clock -max 4.2 $coef_inputs
set_input_delay  {*}$lane_clock -min 0.0 $coef_inputs

# Triangle port
set tri_inputs [get_ports {tri_valid tri_data[*] tri_marker}]
set_input_delay  {*}$lane_clock -max 4.2 $tri_inputs
set_input_delay  {*}$lane_clock -min 0.0 $tri_inputs
set_output_delay {*}$lane_clock -max 7.083 [get_ports tri_ready]
set_output_delay {*}$lane_clock -min 0.0 [get_ports tri_ready]

# Update port
set upd_outputs [get_ports {upd_valid upd_data[*] upd_marker}]
set_input_delay  {*}$lane_clock -max 4.2 [get_ports upd_ready]
set_input_delay  {*}$lane_clock -min 0.0 [get_ports upd_ready]
set_output_delay {*}$lane_clock -max 7.083 $upd_outputs
set_output_delay {*}$lane_clock -min 0.0 $upd_outputs

# Scan
set_input_delay  {*}$lane_clock -max 4.2 [get_ports scan_en]
set_input_delay  {*}$lane_clock -min 0.0 [get_ports scan_en]
set_input_delay  {*}$lane_clock -max 6.583 [get_ports {scan_in[*]}]
set_input_delay  {*}$lane_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$lane_clock -max 6.583 [get_ports {scan_out[*]}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {scan_out[*]}]

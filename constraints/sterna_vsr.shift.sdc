# ===========================================================================
# sterna_vsr.shift.sdc : top level, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives both clocks at the shift rate with aligned rising edges.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name lite_clk -period 40.0 [get_ports lite_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk lite_clk}]

# Clock slew at the register clock pins, at every corner. Slews at the slow
# corner run about 1.4 times the typical ones, so the limit keeps the
# typical corner near 110 ps, inside sign-off's 150 ps there. The timer
# stores a clock-path limit without checking it, so
# flow/reports/clock_slew.tcl checks it.
set_max_transition 0.15 -clock_path [all_clocks]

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

set_load 0.020 [get_ports {tri_tready win_ready}]
set_load 0.010 [get_ports {pix_tvalid pix_tdata[*] pix_tlast}]
set_load 0.010 [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]}]
set_load 0.010 [get_ports {axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable is held high while patterns are shifted. It holds the
# synchronized resets inactive and opens every clock gate through its test
# enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

# Reset
set_input_delay  {*}$core_clock -max 4.2 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0.0 [get_ports rst_n]

# Triangle stream
set tri_inputs [get_ports {tri_tvalid tri_tdata[*] tri_tlast}]
set_input_delay  {*}$core_clock -max 4.2 $tri_inputs
set_input_delay  {*}$core_clock -min 0.0 $tri_inputs
set_output_delay {*}$core_clock -max 4.2 [get_ports tri_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports tri_tready]

# Window start
set win_inputs [get_ports {win_valid win_slice[*]}]
set_input_delay  {*}$core_clock -max 4.2 $win_inputs
set_input_delay  {*}$core_clock -min 0.0 $win_inputs
set_output_delay {*}$core_clock -max 4.2 [get_ports win_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports win_ready]

# Pixel stream
set pix_outputs [get_ports {pix_tvalid pix_tdata[*] pix_tlast}]
set_input_delay  {*}$core_clock -max 3.3 [get_ports pix_tready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports pix_tready]
set_output_delay {*}$core_clock -max 3.3 $pix_outputs
set_output_delay {*}$core_clock -min 0.0 $pix_outputs

# Scan chains 0 to 10, at the tester's budget
set core_scan_inputs [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
}]
set_input_delay  {*}$core_clock -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0.0  [get_ports scan_en]
set_input_delay  {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0  $core_scan_outputs

# ---------------------------------------------------------------------------
# lite_clk interfaces
# ---------------------------------------------------------------------------
# Reset
set_input_delay  {*}$lite_clock -max 7.5 [get_ports lite_rst_n]
set_input_delay  {*}$lite_clock -min 0.0 [get_ports lite_rst_n]

# AXI4-Lite slave
set axil_inputs [get_ports {
    axil_awvalid axil_awaddr[*]
    axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready
    axil_arvalid axil_araddr[*]
    axil_rready
}]
set axil_outputs [get_ports {
    axil_awready axil_wready
    axil_bvalid axil_bresp[*]
    axil_arready
    axil_rvalid axil_rdata[*] axil_rresp[*]
}]
set_input_delay  {*}$lite_clock -max 7.5 $axil_inputs
set_input_delay  {*}$lite_clock -min 0.0 $axil_inputs
set_output_delay {*}$lite_clock -max 7.5 $axil_outputs
set_output_delay {*}$lite_clock -min 0.0 $axil_outputs

# Scan chain 11, at the tester's budget
set_input_delay  {*}$lite_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$lite_clock -min 0.0  -add_delay [get_ports scan_en]
set_input_delay  {*}$lite_clock -max 10.0 [get_ports {scan_in[11]}]
set_input_delay  {*}$lite_clock -min 0.0  [get_ports {scan_in[11]}]
set_output_delay {*}$lite_clock -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$lite_clock -min 0.0  [get_ports {scan_out[11]}]

# ---------------------------------------------------------------------------
# sterna_vsr.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include  = "signoff/sterna_vsr.limits.toml"
design   = "design.json"
patience = 4

related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/sterna_vsr/1_synth.v"
odb   = "build/sterna_vsr/6_final.odb"
gds   = "build/sterna_vsr/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "vsr_lane"
lef  = "build/vsr_lane/vsr_lane.lef"
gds  = "build/vsr_lane/6_final.gds"
lib  = { slow = "build/vsr_lane/vsr_lane_slow.lib", typical = "build/vsr_lane/vsr_lane_typ.lib", fast = "build/vsr_lane/vsr_lane_fast.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sterna_vsr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sterna_vsr.shift.sdc"]

# ---------------------------------------------------------------------------
# Ports that the specification leaves unread or constant
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "AXI4-Lite registers are word-aligned; the two byte-address bits select nothing (interface specification, register map)"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the writable registers are 8 bits wide in the low byte, so the upper write data and their byte enables change nothing (interface specification, register map)"

[[allow]]
what   = "unread_input"
names  = ["tri_tdata[116]", "tri_tdata[117]", "tri_tdata[118]", "tri_tdata[119]", "tri_tdata[120]", "tri_tdata[121]", "tri_tdata[122]", "tri_tdata[123]", "tri_tdata[124]", "tri_tdata[125]", "tri_tdata[126]"]
reason = "reserved bits of the triangle beat, ignored (specification, triangle beat fields)"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), so bit 0 is always 0 (interface specification, AXI4-Lite ports)"

[[allow]]
what   = "constant_output"
names  = ["axil_rdata[18]", "axil_rdata[19]", "axil_rdata[21]", "axil_rdata[23]", "axil_rdata[24]", "axil_rdata[27]", "axil_rdata[29]", "axil_rdata[31]"]
reason = "bits that read as 0 in every register of the map, the identification constant included (interface specification, register map)"

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties the top's own scan_out bits low"

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "clk"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "lite_clk"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 4.2]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "lite_rst_n"
input_ns  = [0.0, 7.5]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "tri_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "win_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "axil_*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

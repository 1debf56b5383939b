# ---------------------------------------------------------------------------
# vsr_lane.toml : sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/vsr_lane.limits.toml"
design  = "designs/vsr_lane.json"

[files]
synth = "build/vsr_lane/1_synth.v"
odb   = "build/vsr_lane/6_final.odb"
gds   = "build/vsr_lane/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The lane is tested where it stands in the top's bench, whose banks hold
# the kit's SRAM
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vsr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsr_lane.shift.sdc"]

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.2]
output_ns = [0.0, 6.583]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 6.583]
output_ns = [0.0, 6.583]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "upd_*"
input_ns  = [0.0, 4.2]
output_ns = [0.0, 7.083]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "tri_*"
input_ns  = [0.0, 4.2]
output_ns = [0.0, 7.083]
driver    = "sg13g2_buf_4"
load_ff   = 20

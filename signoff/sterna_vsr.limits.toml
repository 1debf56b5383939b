# Sterna-VSR top level: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 15,000 cells of the top level
cells = 30000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 3% per rail, shared with the lane's 1%
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "lite_clk"
modes          = ["func"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets

[[timing.port]]
name      = "tri_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "win_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Render time of a 4,096-triangle window, from the bench's workload run
[[goal]]
figure = "bench_window_cycles"
max    = 60000

# Die outline, fixed at RTL freeze: 2,854.60 x 2,649.32 um
[[goal]]
figure = "die_area_um2"
min    = 7562748
max    = 7562750

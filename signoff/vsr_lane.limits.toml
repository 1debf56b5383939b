# Sterna-VSR lane partition: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 17,000 cells of a lane
cells = 34000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 3% per rail, shared with the top level's 2%
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal4"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Lane outline, fixed at RTL freeze: 869.76 x 782.46 um
[[goal]]
figure = "die_area_um2"
min    = 680552
max    = 680553

# Mondego-EDT lane limits
kind = "block"
kit = "sky130hd"

# ceiling on the lane's cells (estimate 18,000)
cells = 36000

# lane share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# frozen outline: 1,512.94 x 356.32 um, the routed lane at 52% or below
[[goal]]
figure = "die_area_um2"
min = 539000
max = 539200

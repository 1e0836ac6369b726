# Mondego-EDT tile limits
kind = "block"
kit = "sky130hd"

# ceiling on the top's own cells (estimate 11,000)
cells = 22000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# SRAM power for IR analysis, a typical-only estimate
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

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

# west edge pixels
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 5.4]

# east edge events
[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 4.8]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# sustained input rate
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# uncontended latency
[[goal]]
figure = "bench_latency_cycles"
max = 17

# frozen outline: 3,166.08 x 1,583.04 um, four lanes at 52% with 27.2 um channels, the banks and the top's strips
[[goal]]
figure = "die_area_um2"
min = 5011000
max = 5013000

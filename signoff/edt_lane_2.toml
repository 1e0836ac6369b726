include = "signoff/edt_lane.limits.toml"
design = "designs/edt_lane_mask.json"

# The lane of release 2.0 (Mondego-EDT plan, Release 2.0): release 1.1's
# function, the frozen RTL with the class-three and lane mask patches of
# eco/ applied in build/mask, laid out anew with the clock trees and power
# recovery of release 2.0.

# The lane is tested where it stands in the tile, whose history banks need their model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[files]
synth = "build/mask/1_synth.v"
odb = "build/edt_lane_2/8_final.odb"
gds = "build/edt_lane_2/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/edt_lane_func.sdc", "constraints/edt_lane_clock_2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_lane_shift.sdc", "constraints/edt_lane_clock_2.sdc"]

# Port budgets from the tile's floorplan (see the plan, Lane port budgets)
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [-0.2, 20.0]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.2, 6.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.2, 6.0]

[[timing.port]]
name = "cand_credit"
modes = ["func"]
input_ns = [0.2, 6.0]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [-0.2, 6.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.2, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.2, 20.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.2, 20.0]

[[timing.port]]
name = "ring_core_rst_n"
modes = ["func"]
input_ns = [0.2, 20.0]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.2, 20.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [-0.2, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 6.0]

# Scan is added at the floorplan: scan_in and scan_out are rewired, and
# scan_en reaches every SCE pin
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for a scan flop and stitches the chains after synthesis, and the chains hold the class-three register's flops and the lane mask's flop"

# Crossings of the ring node's handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring side's request, taken by the core through u_ring_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
reason = "the core side's acknowledge, taken by the ring side through u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.handshake_read_reg", "u_ring_node.handshake_address[*]_reg", "u_ring_node.handshake_data[*]_reg"]
reason = "held command, address and data words, loaded with the request and used by the core, for its register writes, write clock gates and read select, only while the synchronised request stands"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_sample"]
reason = "the read sample, loaded before the acknowledge rises and taken by the ring side when the synchronised acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["lane_index"]
reason = "tied at the tile, so it never changes while a clock runs"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by case analysis in each mode; the tester changes them only between shift and capture"

# Ports, pins, pin order and outline as released: the start is the
# released lane's floorplan stage, which sets them
[frozen]
start = "build/edt_lane/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps release 1.1's ports, pins, pin order and outline, and lays out the rest anew"

# frozen outline (the plan, Lane floorplan)
[[goal]]
figure = "die_width_um"
min = 1512.93
max = 1512.95

[[goal]]
figure = "die_height_um"
min = 356.31
max = 356.33

# Release 2.0 targets: power 10% below release 1.1's 12.65 mW, setup and
# hold margins kept
[[goal]]
figure = "power_mw"
max = 11.38

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.03

# Same latency as release 1.1
[[goal]]
figure = "bench_latency_cycles"
min = 14
max = 14

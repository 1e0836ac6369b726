include = "signoff/edt_lane.limits.toml"
design = "designs/edt_lane_mask.json"

# The lane of release 1.1, with the lane mask (Mondego-EDT plan, Lane mask).
# The RTL and bench are the frozen ones with the class-three and lane mask
# patches of eco/ applied in build/mask, and the layout is the released
# lane rewired from its spare cells by flow/edt_lane/eco_lane_mask.tcl.

# The lane is tested where it stands in the tile, whose history banks need their model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[files]
synth = "build/mask/1_synth.v"
odb = "build/edt_lane_mask/8_final.odb"
gds = "build/edt_lane_mask/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/edt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_lane_shift.sdc"]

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
reason = "the flow swaps every register for a scan flop and stitches the chains after synthesis, and the ECOs add the class-three register's flops and the lane mask's flop to a chain"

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

# A metal-only change on the released lane: every cell, tap, fill and
# diode stays where it was. The layers that may change are li1, mcon and
# met1 to met4 with their vias, so none is listed under layers, which holds
# a layer's wires and vias unchanged; make lane-mask-layers compares the two
# GDS files layer by layer and fails on any other layer.
[frozen]
start = "build/edt_lane_eco/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the lane mask is built from the released lane's spare cells by rewiring them, with no cell added, removed, resized or moved"

# frozen outline (the plan, Lane floorplan)
[[goal]]
figure = "die_width_um"
min = 1512.93
max = 1512.95

[[goal]]
figure = "die_height_um"
min = 356.31
max = 356.33

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# The change adds no pipeline stage
[[goal]]
figure = "bench_latency_cycles"
min = 14
max = 14

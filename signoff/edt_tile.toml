include = "signoff/edt_tile.limits.toml"
design = "designs/edt_tile_lane_mask.json"

# the final database, and the lane build whose views the tile reads: the
# released lane, after the class-three and lane mask ECOs, with its own
# sign-off run
[vars]
final = "build/edt_tile/8_final"
lane = "build/edt_lane_mask"
lane_signoff = "build/signoff/edt_lane_mask"

[files]
synth = "build/edt_tile/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_tile_shift.sdc"]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan ports in the functional mode: the outputs with the budgets of their clock's ports,
# the inputs with less, since they reach lane 0 with no register between
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.8]

# shift mode: a quarter period for the tester at the chain ports, the functional budgets elsewhere
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy of the kit's LEF with an antenna gate area on every input
lef = "build/edt_tile/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_bank*.u_sram/addr0*", "u_bank*.u_sram/addr1*", "u_bank*.u_sram/wmask0*"]
reason = "The SRAM's Liberty limits these inputs to a 0.04 ns slew, the edge of its one typical table, which no cell meets at the slow corner. The flow reads a copy without that limit, and the SDC holds them to 0.75 ns with the rest of the design."

# resets, asserted asynchronously and released through two-flop reset synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "The reset ports are asynchronous and reach only the reset synchronisers, which test mode bypasses."

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_core_sync.second_stage_reg"]
modes = ["func"]
reason = "The ring copy of the core reset is cleared by the synchronised core reset and released through its own ring-domain synchroniser."

# ring entry node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tile_registers.u_ring_node.request_reg", "u_tile_registers.u_ring_node.acknowledge_reg"]
reason = "The request and the acknowledge of the core-register handshake each enter a two-flop synchroniser."

[[crossing]]
scheme = "qualified"
from = ["u_tile_registers.u_ring_node.handshake_*", "u_tile_registers.u_ring_node.read_sample*"]
reason = "The held read flag, address and write data are used only once the synchronised request is seen, and the read sample is taken only once the synchronised acknowledge is seen."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every register for its scan twin at the floorplan and stitches the top's segment of each chain after the last lane after global placement."

# lane, hardened once and placed four times, with the views of the lane mask ECO's flow
[[macro]]
name = "edt_lane"
# The functional views serve both modes: the scan ports have the same arcs in the shift views.
lef = "$lane/abstract_8_final/edt_lane.lef"
gds = "$lane/8_final.gds"
report = "$lane_signoff/report.json"
lib = { slow = "$lane/abstract_8_final/edt_lane_func_ss_100C_1v60.lib", typical = "$lane/abstract_8_final/edt_lane_func_tt_025C_1v80.lib", fast = "$lane/abstract_8_final/edt_lane_func_ff_n40C_1v95.lib" }

# frozen outline (the plan, Lane floorplan and Tile floorplan)
[[goal]]
figure = "die_width_um"
min = 3166.07
max = 3166.09

[[goal]]
figure = "die_height_um"
min = 1583.03
max = 1583.05

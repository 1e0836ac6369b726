# Tile functional mode

# core clock
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The history SRAMs have a typical view only, so their delays carry twice the derate.
set history_sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $history_sram
set_timing_derate -late 1.10 -cell_delay $history_sram

# test controls
# Hold scan shift off, since this mode times only the functional paths.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that reset synchronisers, clock gates and SRAM selects work as in operation.
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask inputs carry a 0.04 ns limit that no cell can meet, and the
# flow reads a copy of the view without it, so this limit binds them in its place.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# west edge pixels
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 5.4 [get_ports pix_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports pix_*]

# east edge events
set_output_delay {*}$core_edge -max 4.8 [get_ports evt_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports evt_*]

# register ring
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# scan chains, 0 to 7 on clk and 8 on ring_clk
# The scan inputs drive lane 0's scan_in pins over the north strip with no
# register between, and the last repair pads them to the lane's hold budget.
# Their budget is smaller than the other ports' to leave the lane's 6.0 ns
# and 20.0 ns for that wire and its padding. Nothing is shifted in this mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4.8 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 15.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# Each reset is asserted asynchronously and released through a two-flop synchroniser, so
# its port needs only a bounded delay to the synchroniser and no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring node handshake, ring_clk to clk
# The request enters the core side's two-flop synchroniser. Its delay is bounded
# to one clk period so that it settles within the first stage's cycle.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {*u_request_sync.first_stage_reg}]
# A synchroniser has no hold race with the other clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {*u_request_sync.first_stage_reg}]
# The held read flag, address and write data are loaded on the ring edge that
# raises the request and stay until the acknowledge returns. The core side uses
# them only after the request has passed its synchroniser, so one clk period
# bounds them.
set_max_delay 12.0 -ignore_clock_latency -from [get_cells {*handshake_read_reg *handshake_address*_reg *handshake_data*_reg}] -to [get_clocks clk]
# Held words change only while the core side ignores them.
set_false_path -hold -from [get_cells {*handshake_read_reg *handshake_address*_reg *handshake_data*_reg}] -to [get_clocks clk]

# ring node handshake, clk to ring_clk
# The acknowledge enters the ring side's two-flop synchroniser.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync.first_stage_reg}]
# A synchroniser has no hold race with the other clock.
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync.first_stage_reg}]
# The read sample is loaded on the clk edge that raises the acknowledge and holds
# until the next request. The ring side takes it only after the acknowledge has
# passed its synchroniser, so one clk period bounds it.
set_max_delay 12.0 -ignore_clock_latency -from [get_cells {*read_sample*_reg}] -to [get_clocks ring_clk]
# The sample changes only while the ring side ignores it.
set_false_path -hold -from [get_cells {*read_sample*_reg}] -to [get_clocks ring_clk]

# core reset into the ring domain
# The synchronised core reset clears the ring copy's synchroniser asynchronously,
# and the copy is released through that synchroniser's two stages, so the reset pins
# need only a bounded delay.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_ring_core_sync.*_stage_reg/RESET_B}]
# Assertion is asynchronous and release is synchronised, so there is no removal race.
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_ring_core_sync.*_stage_reg/RESET_B}]

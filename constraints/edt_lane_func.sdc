# Lane constraints, functional mode

# Clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en low: functional mode captures through the D side of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low: the clock gates then follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads as at the tile's ports
# A timing view is written without drivers, because write_timing_model would
# count the driver into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pixel broadcast and reset from the tile's west strip
set west_inputs [get_ports {pix_valid pix_row_start pix_frame_start pix_data[*] rst_n}]
set_input_delay {*}$core -max 6.0 $west_inputs
set_input_delay {*}$core -min 0.2 $west_inputs

# Candidates and credit to and from the merger
set_input_delay {*}$core -max 6.0 [get_ports cand_credit]
set_input_delay {*}$core -min 0.2 [get_ports cand_credit]
set merger_outputs [get_ports {cand_valid cand_marker cand_parity cand_data[*]}]
set_output_delay {*}$core -max 6.0 $merger_outputs
set_output_delay {*}$core -min -0.2 $merger_outputs

# Register ring and its resets
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n ring_core_rst_n}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.2 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min -0.2 $ring_outputs

# Scan ports
# Chains 0 to 7 are on clk and chain 8 on ring_clk. Their outputs leave a
# functional flop in this mode too, so they keep the shift budgets.
set_input_delay {*}$core -max 6.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.2 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 6.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min -0.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min -0.2 [get_ports {scan_out[8]}]

# Lane position
# lane_index is tied at the tile and never changes while a clock runs. Bound
# it by one core period from the port instead of a clock budget, because it
# reaches registers of both clocks.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {lane_index[*]}]
# A tied input has no hold race.
set_false_path -hold -from [get_ports {lane_index[*]}]

# Ring node handshake, ring_clk to clk
# The request enters the core's two-flop synchroniser. Bound it by one clk
# period so that its settling time stays inside the synchroniser's first cycle.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {*u_request_sync.first_stage_reg}]
# A synchroniser has no hold race with the other clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {*u_request_sync.first_stage_reg}]
# The held command, address and data words are loaded on the ring edge that
# raises the request and stay still until the acknowledge is seen. The core
# side uses them only after the request has passed its synchroniser, so one
# clk period bounds them.
set_max_delay 12.0 -ignore_clock_latency -from [get_cells {*handshake_read_reg *handshake_address*_reg *handshake_data*_reg}] -to [get_clocks clk]
# Held words change only while the core side ignores them.
set_false_path -hold -from [get_cells {*handshake_read_reg *handshake_address*_reg *handshake_data*_reg}] -to [get_clocks clk]

# Ring node handshake, clk to ring_clk
# The acknowledge enters the ring side's two-flop synchroniser.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync.first_stage_reg}]
# A synchroniser has no hold race with the other clock.
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync.first_stage_reg}]
# The read sample is loaded on the clk edge that raises the acknowledge and
# holds until the next request. The ring side takes it only after the
# acknowledge has passed its synchroniser, so one clk period bounds it.
set_max_delay 12.0 -ignore_clock_latency -from [get_cells {*read_sample*_reg}] -to [get_clocks ring_clk]
# The sample changes only while the ring side ignores it.
set_false_path -hold -from [get_cells {*read_sample*_reg}] -to [get_clocks ring_clk]

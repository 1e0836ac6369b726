# Lane settings

set design edt_lane
set func_sdc constraints/edt_lane_func.sdc
set shift_sdc constraints/edt_lane_shift.sdc
if {[info exists ::env(FUNC_SDC)]} { set func_sdc $::env(FUNC_SDC) }

# Outline
# 129 rows of 2.72 um, one row of margin at the north and south edges and
# twelve sites at the west and east edges. The core is sized for the
# scan-inserted netlist at 48 columns (226,920 um2) at 43% (see the plan,
# Lane floorplan).
set row_height 2.72
set core_rows 129
set core_width 1501.90
set margin_x 5.52
set margin_y 2.72
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
set target_utilization 0.43
set utilization_window {0.38 0.47}

# Routing and power layers
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4
set supply_nets {vccd1 vssd1}
set strap_layer met4
set strap_width 1.6
set strap_pitch 27.2
set strap_offset 13.6

# Pin layers by edge
set edge_layer {west met3 east met3 north met2 south met2}

# Scan
set core_chains 8

# Placement
set place_density 0.60
set tree_fanout 24
set tree_buffer sky130_fd_sc_hd__buf_4
set pin_tolerance 3.0

# Spare cells near the candidate FIFO output and the ring decode
set spare_share 0.01
set spare_near_radius 50.0
set spare_near_flops 16
set spare_near_gates 40
set spare_flop sky130_fd_sc_hd__sdfxtp_1
set spare_decode_source *handshake_address*_reg
set spare_gates {
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2
  sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4
}

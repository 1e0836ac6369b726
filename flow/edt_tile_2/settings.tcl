# Tile settings, release 2.0

source flow/edt_tile/settings.tcl
set clock_sdc constraints/edt_tile_clock_2.sdc

# Spare kits
# The lane's kit of release 2.0: scan flops, eight kinds of gate, a clock
# gate, a delay cell and a clock buffer. A near kit stands beside each
# anchor, found from the registers whose names match it, and a spread kit
# in each other clock region that holds the top's cells.
set spare_share_window {0.008 0.015}
set spare_flop sky130_fd_sc_hd__sdfxtp_1
set spare_gates {
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2
  sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4
}
set spare_clock_cells {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkbuf_4}
set spare_near_kit_flops 4
set spare_anchors {
  merger u_merger.*
  history_writer u_history_writer.*
  register_node u_tile_registers.*
}

# Clock tree
# The leaves are clkbuf_8, as in the lane of release 2.0. The region roots,
# hubs and balance chains stay clkbuf_16, so that they scale with the lanes'
# trees across corners.
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tree_cluster_size 24
set tree_cluster_diameter 100
set tree_buffer_distance 250
set balance_stage_delay 0.24
set balance_passes 3
# A subtree whose registers come this much before its latest sibling's at
# ss gets a buffer in front, about one stage
set subtree_tolerance 0.10
# Subtrees are balanced only while the registers spread more than this at
# ss on the router's wires, which leaves room for detailed routing under
# the 0.50 ns target
set subtree_spread_target 0.35
set subtree_buffer sky130_fd_sc_hd__clkbuf_4
# A register that the tree builder left on an inner net joins a leaf net
# whose driver is this close
set tree_join_reach 150

# Repair margins
set cts_setup_margin 0.10
set cts_hold_margin 0.10
set route_setup_margin 0.05
set route_hold_margin 0.08
# The repairs on extracted wires keep the release's setup goal (0.25 ns)
# in hand, and hold_margin of the released settings for the reroute after
set repair_setup_margin 0.30
set repair_hold_margin $hold_margin
set fix_setup_margin 0.28
set fix_hold_margin $hold_margin

# Global route
# Room on the lower layers for pin access in the top's cell rows
set route_adjustments {met1 0.35 met2 0.35 met3 0.2 met4 0.15 met5 0.15}

# Routed repair
if {[info exists ::env(TILE2_REROUTE)]} { set reroute_scheme $::env(TILE2_REROUTE) }

# Lane settings, release 2.0

source flow/edt_lane/settings.tcl
set clock_sdc constraints/edt_lane_clock_2.sdc

# Spare kits: the released kit with a clock gate and delay cells
set spare_gates {
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2
  sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4
}
set spare_clock_cells {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkbuf_4}

# Clock tree
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tree_cluster_size 24
set tree_cluster_diameter 100
set tree_delay_buffer sky130_fd_sc_hd__clkbuf_2
set balance_passes 4
set balance_tolerance 0.05

# Repair margins
set cts_setup_margin 0.30
set cts_hold_margin 0.08
set route_setup_margin 0.30
set route_hold_margin 0.08
set eco_setup_margin 0.30
set eco_hold_margin 0.08

# Global route
# The lane is wide and short, so most of its wires run east-west on met1
# and met3. With 0.35 on met1 the global router left 455 mm of wire on met1,
# and the detailed router met 11,557 met1 shorts in its first pass. Taking
# half of met1 and most of met3 moved 17% of met1's demand to met3 with no
# overflow; 0.6 on met1 overflowed met3.
set route_adjustments {met1 0.5 met2 0.35 met3 0.1 met4 0.1}

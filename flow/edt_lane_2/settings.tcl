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

# Clock tree (the record "Release 2.0 lane", trial trees and run 4)
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tree_cluster_size 16
set tree_cluster_diameter 80
set tree_buffer_distance 300
set tree_register_root clkbuf_regs_0_clk

# Branch balance on global-route wires
set tree_delay_buffer sky130_fd_sc_hd__clkbuf_2
set balance_passes 3
set balance_tolerance 0.08
set balance_stage_delay 0.17
set balance_target_registers 100
set balance_enable_slack 1.0

# Clock slew limits at ss for the tree stage (placement wires) and for the
# routed repair (extracted wires)
set cts_leaf_slew 0.15
set cts_tree_slew 0.30
set eco_leaf_slew 0.22
set eco_tree_slew 0.45

# Repair margins
set cts_setup_margin 0.30
set cts_hold_margin 0.08
set route_setup_margin 0.30
set route_hold_margin 0.08
set repair_setup_margin 0.30
set repair_hold_margin 0.08
# The fix after the repair's reroute mends only what the reroute moved,
# against sign-off's goals (setup 0.25 ns, hold 0.03 ns) with a little over
set fix_setup_margin 0.28
set fix_hold_margin 0.05

# Global route
# The lane is wide and short, so most of its wires run east-west on met1
# and met3. With 0.35 on met1 the global router left 455 mm of wire on met1,
# and the detailed router met 11,557 met1 shorts in its first pass. Taking
# half of met1 and most of met3 moved 17% of met1's demand to met3 with no
# overflow; 0.6 on met1 overflowed met3.
set route_adjustments {met1 0.5 met2 0.35 met3 0.1 met4 0.1}

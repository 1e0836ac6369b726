# Lane clock tree, release 2.0

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

open_stage $build/5_place.odb
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Build the trees of clk and ring_clk: leaf clusters of up to
# $tree_cluster_size registers within $tree_cluster_diameter um, each on a
# clkbuf_8, a buffer at least every $tree_buffer_distance um, and no dummy
# loads. The gates' outputs get trees of their own. No non-default rule,
# since repair after the tree stops on one (ODB-0445). The register tree's
# root drove its leaves over up to 1 mm without the buffer distance, 0.58 ns
# at their inputs at ss on routed wires, and repairing those wires after
# the tree put up to 0.9 ns between its branches.
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $tree_leaf_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -dont_use_dummy_load -apply_ndr none -repair_clock_nets
detailed_placement
connect_supplies {*}$supply_nets
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
estimate_parasitics -placement
source flow/edt_lane_2/balance.tcl
puts [format "cts: clk spread %.3f ns at ss as built" [clk_spread]]

# Drive each clock from a clkbuf_16 beside its pin, and give each flop
# left on a trunk net a buffer of its own
pin_buffers $tree_root_buffer {clk ring_clk}
buffer_trunk_flops sky130_fd_sc_hd__clkbuf_4 trunk cts

# Size up slow clock buffers. The limits are on placement wires at ss,
# below the routed ones: on the first routed lane a leaf over 0.18 ns here
# always read over 0.235 ns extracted, the slew at which its registers went
# over 150 ps at tt, and the median leaf read 1.3 times its placement slew.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  if {![size_clock_buffers $cts_leaf_slew $cts_tree_slew cts]} break
}

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
connect_supplies {*}$supply_nets
estimate_parasitics -placement
puts [format "cts: clk spread %.3f ns at ss before balancing" [clk_spread]]
set handle [open $reports/6_cts_branches.txt w]
dict for {name entry} [branch_arrivals] { puts $handle "$name [lindex $entry 0] [lindex $entry 1]" }
close $handle

report_clock_latency -digits 3 > $reports/6_cts_latency.rpt
report_stage_metrics cts_tree $reports/6_cts_tree.metrics

# Repair slew and timing at both corners. The test controls are freed so
# that the shift paths into every SCD pin get their hold repair too, and
# held again for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalise the new buffers and sizes
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies {*}$supply_nets
check_constraints

write_db $build/6_cts.odb

# Report timing with wires estimated from the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $reports/6_cts_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/6_cts_hold_ends.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_stage_metrics cts $reports/6_cts.metrics \
  clock_buffers [llength [get_cells -quiet clkbuf_*]]

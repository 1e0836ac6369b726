# Lane clock tree

source flow/common/setup.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

open_stage $build/5_place.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Build the trees of clk and ring_clk. The clock gates' outputs get
# subtrees of their own. No non-default rule, since repair after the
# tree stops on one (ODB-0445).
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -apply_ndr none -repair_clock_nets
detailed_placement
connect_supplies {*}$supply_nets

# Time with the built tree: the SDC is read again so that the port budgets
# count from the propagated clocks
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/6_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/6_cts_skew.rpt
report_clock_latency -digits 3 > $reports/6_cts_latency.rpt
report_stage_metrics cts_tree $reports/6_cts_tree.metrics

# Repair slew and timing at both corners. The test controls are freed so
# that the shift paths into every SCD pin get their hold repair too, and
# held again for the reports.
set setup_margin 0.10
set hold_margin 0.12
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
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
report_clock_skew -setup -digits 3 > $reports/6_cts_skew_repaired.rpt
report_clock_skew -hold -digits 3 >> $reports/6_cts_skew_repaired.rpt
report_stage_metrics cts $reports/6_cts.metrics \
  clock_buffers [llength [get_cells -quiet clkbuf_*]]

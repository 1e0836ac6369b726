# Tile routing

source flow/common/setup.tcl
source flow/edt_tile/settings.tcl
source flow/edt_tile/views.tcl
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Read the tree's database; its clocks are propagated from here on
open_stage $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer met5

# Leave room on the lower layers for pin access in the top's cell rows
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

# Route globally
tee -variable route_log [list global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/7_grt_congestion.rpt]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> route_overflow]} {
  error "route: no overflow total in the global route's report"
}
puts "route: global route overflow $route_overflow"
if {$route_overflow > 0} { error "route: global route overflows by $route_overflow" }
estimate_parasitics -global_routing
report_stage_metrics grt_before_repair $reports/7_grt_before_repair.metrics route_overflow $route_overflow

# Repair with global-route wires at both corners, test controls freed as
# after the tree, and reroute what changed. The slew margin leaves room
# for the antenna diodes that follow. The lanes are read through their
# budget views here, so that the hold buffers for the lanes' input budget
# go in before the detailed route. Left to the routed repair, they were
# made for about 560 endpoints, most of them in the west strip beside the
# lanes' pixel pins, and the reroute after them was slow.
set setup_margin 0.05
set hold_margin 0.08
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies {*}$supply_nets
global_route -end_incremental -congestion_report_file $reports/7_grt_incremental_congestion.rpt

# Protect long nets with diodes, then count what is left
set_placement_padding -masters $tie_master -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies {*}$supply_nets
tee -variable antenna_log [list check_antennas -report_file $reports/7_grt_antenna.rpt]
set antenna_nets 0
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
check_constraints

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $reports/7_grt_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/7_grt_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_grt_electrical.rpt
report_stage_metrics grt $reports/7_grt.metrics route_overflow $route_overflow antenna_nets $antenna_nets
write_db $build/7_grt.odb

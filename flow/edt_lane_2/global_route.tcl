# Lane global route, release 2.0

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Read the tree's database; its clocks are propagated from here on
open_stage $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take horizontal wires off met1 onto met3 (settings)
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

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

# Balance the clk branches on global-route wires. On placement wires the
# branches of run 4 lay within 0.23 ns, and routed they spread over 0.82 ns.
source flow/edt_lane_2/balance.tcl
set balance_added 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  puts [format "route: pass %d, clk spread %.3f ns at ss" $pass [clk_spread]]
  global_route -start_incremental
  set added [balance_branches $tree_delay_buffer $balance_stage_delay $balance_tolerance 2 $balance_target_registers \
    $balance_enable_slack $tree_register_root balance route]
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  connect_supplies {*}$supply_nets
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {!$added} break
  incr balance_added $added
}
puts "route: $balance_added balance buffers"
puts [format "route: clk spread %.3f ns at ss after balancing" [clk_spread]]
set handle [open $reports/7_grt_branches.txt w]
dict for {name entry} [branch_arrivals] { puts $handle "$name [lindex $entry 0] [lindex $entry 1]" }
close $handle

# Repair with global-route wires at both corners, test controls freed as
# after the tree, and reroute what changed
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies {*}$supply_nets
global_route -end_incremental -congestion_report_file $reports/7_grt_incremental_congestion.rpt

# Protect long nets with diodes or jumpers, then count what is left
set_placement_padding -masters $tie_master -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies {*}$supply_nets
tee -variable antenna_log [list check_antennas -report_file $reports/7_grt_antenna.rpt]
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
if {![info exists antenna_nets]} { set antenna_nets 0 }
check_constraints

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $reports/7_grt_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/7_grt_hold_ends.rpt
report_stage_metrics grt $reports/7_grt.metrics route_overflow $route_overflow antenna_nets $antenna_nets balance_buffers $balance_added
write_db $build/7_grt.odb

# Tile global route, release 2.0

source flow/common/setup.tcl
source flow/edt_tile_2/settings.tcl
source flow/edt_tile/views.tcl
source flow/edt_tile/cts_regions.tcl
source flow/edt_tile_2/clock_tree.tcl
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Read the tree's database, with propagated clocks from here on
open_stage $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer met5
set region_master $tree_root_buffer
find_outlines

# Leave room on the lower layers (settings)
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, and stop on overflow
proc route_all {label} {
  tee -variable route_log [list global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::reports/7_grt_congestion.rpt]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    error "route: no overflow total in the global route's report"
  }
  puts "route: $label, global route overflow $overflow"
  if {$overflow > 0} { error "route: global route overflows by $overflow" }

  # Estimate from the placement first, since only that clears the nets that
  # this session's edits left pending, and the repair's incremental route
  # stops on them (EST-0104)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  return $overflow
}

set route_overflow [route_all "first route"]
report_stage_metrics grt_before_repair $reports/7_grt_before_repair.metrics route_overflow $route_overflow
report_region_arrivals grt
report_register_spread grt

# Split the tree nets over the clock-path slew limit on the global route's
# wires, then delay the early subtrees and the regions again on them, and
# route again after each step, until none changes the tree
set split_nets 0
set delayed_subtrees 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set split [split_slow_clock_nets]
  if {$split} {
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    connect_supplies {*}$supply_nets
    set route_overflow [route_all "pass $pass, $split tree nets split"]
    incr split_nets $split
  }
  set delayed 0
  foreach clock {clk ring_clk} {
    incr delayed [balance_subtrees $clock $slow_corner $subtree_tolerance $subtree_spread_target $subtree_buffer]
  }
  if {$delayed} {
    detailed_placement
    connect_supplies {*}$supply_nets
    set route_overflow [route_all "pass $pass, $delayed subtrees delayed"]
    incr delayed_subtrees $delayed
  }
  set added 0
  foreach clock {clk ring_clk} {
    incr added [balance_branches $clock $slow_corner $balance_stage_delay]
  }
  if {$added} {
    detailed_placement
    connect_supplies {*}$supply_nets
    set route_overflow [route_all "pass $pass, $added delay stages"]
  }
  report_register_spread grt_pass_$pass
  if {!$split && !$delayed && !$added} break
}
report_region_arrivals grt_balanced

# Repair with global-route wires at both corners, test controls freed as
# after the tree, and reroute what changed. The slew margin leaves room
# for the antenna diodes that follow. The lanes are read through their
# budget views here, so that the hold buffers for the lanes' input budget
# go in before the detailed route. Left to the routed repair, they were
# made for about 560 endpoints, most of them in the west strip beside the
# lanes' pixel pins, and the reroute after them took over 30 minutes.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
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
if {![regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  error "route: no count of antenna nets in the antenna check"
}
check_constraints

# Report on the global route's wires
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $reports/7_grt_setup_ends.rpt
report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/7_grt_hold_ends.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -digits 3 > $reports/7_grt_hold.rpt
report_region_arrivals grt_repaired
report_register_spread grt_repaired
set slew_pins [slew_violations "route: repaired" $reports/7_grt_electrical.rpt]
report_stage_metrics grt $reports/7_grt.metrics route_overflow $route_overflow antenna_nets $antenna_nets \
  clock_buffers [report_clock_buffers "route: repaired"] hold_buffers [llength [get_cells -quiet hold*]] \
  split_nets $split_nets delayed_subtrees $delayed_subtrees slew_violations $slew_pins clock_path_slew_violations [clock_path_slew "route: repaired"]
write_db $build/7_grt.odb

# Lane detailed route, release 2.0

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

open_stage $build/7_grt.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail, on the layers set above
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas that the wires broke, and route again where diodes went in
tee -variable antenna_log [list check_antennas -report_file $reports/7_route_antenna.rpt]
set antenna_nets 0
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  connect_supplies {*}$supply_nets
  detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
  tee -variable antenna_log [list check_antennas -report_file $reports/7_route_antenna.rpt]
  set antenna_nets 0
  regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
}

# Count the router's markers
set drc_count 0
if {[file exists $reports/7_route_drc.rpt]} {
  set file [open $reports/7_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route: $drc_count router markers, $antenna_nets antenna nets"

write_db $build/7_route.odb

# Report timing with wires estimated from the placement, since this session
# holds no global route; sign-off extracts the real ones
estimate_parasitics -placement
report_stage_metrics route $reports/7_route.metrics drc_count $drc_count antenna_nets $antenna_nets

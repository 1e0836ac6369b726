# Tile detailed route

source flow/common/setup.tcl
source $::env(TILE_FLOW_SETTINGS)
source flow/edt_tile/views.tcl
source flow/edt_tile/routing.tcl
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set from $::env(ROUTE_FROM)
set to $::env(ROUTE_TO)

# Read the database, whose guides the router follows
open_stage $build/$from.odb
set ::clock_tree_built 1
read_constraints $func_sdc
if {[info exists clock_sdc]} { read_constraints $clock_sdc }
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail what has no wire yet
set unrouted [unrouted_nets]
puts "route: $from has $unrouted nets to route"
set start [clock seconds]
if {$unrouted} {
  detailed_route -output_drc $reports/${to}_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  file delete $reports/${to}_drc.rpt
}
set drc_count [router_markers $reports/${to}_drc.rpt]
set antenna_nets [antenna_count $reports/${to}_antenna.rpt]
puts "route: $to, $drc_count router markers, $antenna_nets antenna nets, routed in [expr {[clock seconds] - $start}] s"
write_db $build/$to.odb

# Report with placement estimates, since this session holds no global
# route; the repair steps read the extracted wires
estimate_parasitics -placement
report_stage_metrics $to $reports/$to.metrics drc_count $drc_count antenna_nets $antenna_nets

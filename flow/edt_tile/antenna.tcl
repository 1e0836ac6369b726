# Tile antenna repair on a routed database

source flow/common/setup.tcl
source $::env(TILE_FLOW_SETTINGS)
source flow/edt_tile/views.tcl
source flow/edt_tile/routing.tcl
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set stage $::env(ANTENNA_STAGE)

open_stage $build/$stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set antenna_nets [antenna_count $reports/${stage}_antenna.rpt]
if {!$antenna_nets} {
  puts "antenna: $stage has no net over the antenna rule"
  exit
}

# Give the nets diodes and route where they went in. This runs in a session
# of its own: right after a detailed route in the same session, the router
# began with 1,134 markers for the diodes of 11 nets and had not finished
# after 35 minutes, while from a newly read database it began with 87
# markers for the diodes of 6 nets and finished in 3 minutes.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies {*}$supply_nets
set start [clock seconds]
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [router_markers $reports/${stage}_drc.rpt]
set left [antenna_count $reports/${stage}_antenna.rpt]
puts "antenna: $stage, $antenna_nets nets given diodes, $drc_count router markers, $left antenna nets left, routed in [expr {[clock seconds] - $start}] s"
write_db $build/$stage.odb

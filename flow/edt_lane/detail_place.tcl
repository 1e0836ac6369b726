# Lane detailed placement

source flow/common/setup.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

open_stage $build/4_spares.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalise; conb_1 keeps a site free on either side
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies {*}$supply_nets
check_constraints

# Count the spares near each anchor after legalisation
set file [open $reports/spare_anchors.txt]
set anchors [read $file]
close $file
set block [ord::get_db_block]
dict for {anchor point} $anchors {
  lassign $point ax ay
  set near_flops 0
  set near_gates 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_flop_* $name] && ![string match spare_gate_* $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {hypot($x - $ax, $y - $ay) > $spare_near_radius} continue
    if {[string match spare_flop_* $name]} { incr near_flops } else { incr near_gates }
  }
  puts "detail_place: $near_flops spare flops and $near_gates spare gates within $spare_near_radius um of $anchor"
  if {$near_flops < $spare_near_flops || $near_gates < $spare_near_gates} {
    error "detail_place: too few spares near $anchor"
  }
}

write_db $build/5_place.odb

# Report placed timing, with wires estimated from the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $reports/5_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/5_place_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -endpoint_path_count 1 -fields {fanout} -digits 3 > $reports/5_place_setup_internal.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/5_place_hold_ends.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/5_place_hold.rpt
report_stage_metrics place $reports/5_place.metrics

# Estimate congestion and timing from a global route; the database above
# stays unrouted
set_global_routing_layer_adjustment met1-met4 0.2
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> route_overflow]} {
  error "detail_place: no overflow total in the global route's report"
}
puts "detail_place: global route overflow $route_overflow"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/5_place_grt_setup.rpt
report_stage_metrics place_grt $reports/5_place_grt.metrics route_overflow $route_overflow

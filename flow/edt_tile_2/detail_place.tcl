# Tile detailed placement, release 2.0

source flow/common/setup.tcl
source flow/edt_tile_2/settings.tcl
source flow/edt_tile/views.tcl
open_stage $build/4_spares.odb
read_constraints $func_sdc

# legalise, keeping tie cells apart from their neighbours
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring

# repair what legalisation moved past a limit, and legalise the repairs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# report how far legalisation took each kit's cells from its tie cell
set farthest 0.0
set kits 0
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_tie_* [$inst getName]]} continue
  incr kits
  lassign [$inst getLocation] tie_x tie_y
  foreach iterm [[[$inst findITerm LO] getNet] getITerms] {
    set cell [$iterm getInst]
    if {$cell eq $inst} continue
    lassign [$cell getLocation] x y
    set farthest [expr {max($farthest, (abs($x - $tie_x) + abs($y - $tie_y)) / 1000.0)}]
    dict set spare_cells [$cell getName] 1
  }
}
if {![dict size $spare_cells]} { error "detail_place: no spare kit found" }
puts [format "detail_place: %d kits, %d spare cells, the farthest %.1f um from its tie cell" \
  $kits [dict size $spare_cells] $farthest]

# join the supplies of cells added in this stage
global_connect

# report placed timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -corner $slow_corner -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_setup.txt
report_checks -path_delay min -corner $slow_corner -group_path_count 20 -digits 3 > $reports/5_hold.txt
report_checks -path_delay min -corner $fast_corner -group_path_count 20 -digits 3 > $reports/5_hold_fast.txt
puts [format "detail_place: %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns, %s hold WNS %.3f ns" \
  $slow_corner [sta::worst_slack -corner $slow_corner -max] [sta::total_negative_slack -corner $slow_corner -max] \
  [sta::worst_slack -corner $slow_corner -min] $fast_corner [sta::worst_slack -corner $fast_corner -min]]
report_design_area

# report slew, capacitance and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.txt
puts "detail_place: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

# stop on unconstrained endpoints and on any supply pin off the grid
check_constraints
foreach net $supply_nets {
  check_power_grid -net $net
}

report_stage_metrics place $reports/5_place.metrics
write_db $build/5_place.odb

# Tile detailed placement

source flow/common/setup.tcl
source flow/edt_tile/settings.tcl
source flow/edt_tile/views.tcl
open_stage $build/4_gpl.odb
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

write_db $build/5_place.odb

# Lane global placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

open_stage $build/3_pdn.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports; scan_en and test_mode are held by case analysis, which
# buffer_ports passes over, so they get theirs by name
buffer_ports -inputs -outputs -buffer_cell $port_driver
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_driver -net [get_nets $port] \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Place
set_placement_padding -masters $tie_master -left 1 -right 1
tee -variable place_log [list global_placement -timing_driven -routability_driven -density $place_density]
set overflows [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} $place_log]
if {![llength $overflows]} { error "global_place: no overflow in the placer's report" }
set overflow [lindex $overflows end]

# Stitch the chains again by location
stitch_lane_chains $core_chains $row_height

# Build the trees of the test controls
foreach port {scan_en test_mode} {
  set net [port_buffer_net [[ord::get_db_block] findBTerm $port]]
  build_fanout_tree [$net getName] $tree_fanout $tree_buffer
}

# Repair slew, capacitance and fanout on the placed netlist. Repair passes
# over a net that case analysis holds constant, so scan_en and test_mode,
# which reach every scan flop and clock gate, are freed for it and then held
# again as the functional mode holds them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
connect_supplies {*}$supply_nets
check_constraints

# Report timing with wires estimated from the placement
report_stage_metrics gpl $reports/4_gpl.metrics overflow $overflow

write_db $build/4_gpl.odb

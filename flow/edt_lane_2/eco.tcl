# Lane repair on extracted wires, release 2.0
#
# ECO_STEP=repair reads the routed lane (7_route) and writes 7_repair: clock
# buffers sized, branches balanced, slew, setup and hold repaired, and the
# touched nets routed again. ECO_STEP=fix reads 7_repair, extracted again,
# and writes 7_eco: the same repair of data paths, without clock edits, for
# what the reroute moved. A fix with nothing to repair routes nothing.

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

set step $::env(ECO_STEP)
set in_stage [dict get {repair 7_route fix 7_repair} $step]
set out_stage [dict get {repair 7_repair fix 7_eco} $step]

# Read the routed lane and its extracted wires
open_stage $build/$in_stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $build/${in_stage}_$corner.spef
}
report_stage_metrics ${step}_before $reports/${out_stage}_before.metrics

# Keep each net's pins and each cell's place and master
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Route globally again, with the global route's adjustments, as the base for the
# incremental reroute
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
global_route -start_incremental

if {$step eq "repair"} {
source flow/edt_lane_2/balance.tcl

# Give each flop still on a trunk net a buffer of its own
buffer_trunk_flops sky130_fd_sc_hd__clkbuf_4 eco_trunk eco

# Size up each clock buffer that still gives a slow edge on the extracted
# wires at ss, and bring the branches together again where the routed
# wires moved them by more than twice the tree stage's tolerance. The tree
# stage makes these choices on placement wires, so that little moves here:
# run 3 of the record "Release 2.0 lane" made them only here and rerouted
# 1,577 nets.
set sized [size_clock_buffers $eco_leaf_slew $eco_tree_slew eco]
puts "eco: $sized clock buffers sized up"
set added [balance_branches $tree_delay_buffer $balance_stage_delay [expr {2 * $balance_tolerance}] 2 $balance_target_registers $balance_enable_slack $tree_register_root eco_balance eco]
puts "eco: $added balance buffers"
}

# Repair slew and capacitance with a margin for the extracted wires, then
# setup and hold, test controls freed as after the tree. The fix step
# mends what the reroute leaves over the limits, so the repair keeps its
# margin small: on run 5's routed lane 25% resized 448 cells and 15% 232.
set design_margin [dict get {repair 15 fix 5} $step]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin [set ${step}_setup_margin] -repair_tns 100
repair_timing -hold -hold_margin [set ${step}_hold_margin] -max_buffer_percent 2
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalise only new and resized cells
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend kept $inst
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose
connect_supplies {*}$supply_nets

# Remove the wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $before_cells [$inst getName]]
      if {[lindex $was 0] ne [$inst getLocation] || [lindex $was 1] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
  }
}
puts "eco: rerouting [llength $touched] nets"
if {![llength $touched]} {
  puts "eco: nothing to route"
  global_route -end_incremental
  check_constraints
  write_db $build/$out_stage.odb
  exit
}
global_route -end_incremental -congestion_report_file $reports/${out_stage}_congestion.rpt

# Route the touched nets, then protect any long net again
detailed_route -output_drc $reports/${out_stage}_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while 1 {
  tee -variable antenna_log [list check_antennas -report_file $reports/${out_stage}_antenna.rpt]
  set antenna_nets 0
  regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
  if {$antenna_nets == 0 || $antenna_rounds == 2} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  connect_supplies {*}$supply_nets
  detailed_route -output_drc $reports/${out_stage}_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Count the router's markers
set drc_count 0
if {[file exists $reports/${out_stage}_drc.rpt]} {
  set file [open $reports/${out_stage}_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: $drc_count router markers, $antenna_nets antenna nets"
check_constraints

write_db $build/$out_stage.odb

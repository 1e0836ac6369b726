# Lane repair on extracted wires, release 2.0

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Read the routed lane and its extracted wires
open_stage $build/7_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $build/7_route_$corner.spef
}
report_stage_metrics eco_before $reports/7_eco_before.metrics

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

# Give each flop on a trunk net a buffer of its own, beside it. The tree
# builder left a few flops on nets that feed leaf buffers, and their clock
# slew was up to 248 ps at tt against the 150 ps limit. One buffer shared
# by flops far apart made it worse (395 ps). The tree's own buffers are
# named clkbuf_, its dummy loads clkload.
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set trunk_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set feeds_buffers 0
  set flop_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} { set feeds_buffers 1 }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *df* [[$inst getMaster] getName]]} {
      lappend flop_pins $iterm
    }
  }
  if {!$feeds_buffers} continue
  foreach iterm $flop_pins {
    set flop [$iterm getInst]
    set buffer [odb::dbInst_create $block $trunk_buffer clkbuf_trunk_$trunk_index]
    set branch [odb::dbNet_create $block clknet_trunk_$trunk_index]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: buffered [$flop getName] off [$net getName]"
    incr trunk_index
  }
}

# Drive each clock from a clkbuf_16 beside its pin. The tree builder puts
# its root at the middle of the sinks, and the wire from the pin to it,
# driven by the tile's buf_4, had 1.1 ns of slew at ss against the 0.50 ns
# clock-path limit.
set pin_buffer [[ord::get_db] findMaster $tree_root_buffer]
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set root_net [odb::dbNet_create $block clknet_pin_$clock]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $root_net }
  set buffer [odb::dbInst_create $block $pin_buffer clkbuf_pin_$clock]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {[[$block getCoreArea] xMin]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "eco: $clock driven from clkbuf_pin_$clock"
}

# Size up each clock buffer that gives a slow edge at ss. Sign-off holds
# register clock pins to 150 ps at tt. On the first routed lane, 37
# clkbuf_8 leaves of 24 registers reached 0.24 to 0.31 ns at ss and 717
# pins went over at tt, and every pin over was on a leaf above 0.235 ns.
# Other tree pins are held to the 0.50 ns limit with 10% to spare.
set leaf_slew_limit 0.20
set tree_slew_limit 0.45
set larger {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![dict exists $larger $master]} continue
  set over 0
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set limit [expr {[[$load getMaster] findMTerm Q] ne "NULL" ? $leaf_slew_limit : $tree_slew_limit}]
    if {$slew > $limit} { set over 1 }
    set worst [expr {max($worst, $slew)}]
  }
  if {!$over} continue
  replace_cell [sta::find_instance [$inst getName]] [dict get $larger $master]
  puts [format "eco: clock buffer %s from %s at %.3f ns" [$inst getName] $master $worst]
  incr sized
}
puts "eco: $sized clock buffers sized up"

# Balance the gated branches again on the extracted wires, in one pass of
# buffers behind the early gates, placed by the legalisation below. On the
# first routed lane the rarely opened gates' registers (calibration,
# thresholds, FIFO entries) came 0.4 ns before the pipeline's at ss.
source flow/edt_lane_2/balance.tcl
set delay_master [[ord::get_db] findMaster $tree_delay_buffer]
set stage_delay 0.16
set times [branch_arrivals]
set target [lindex [dict get $times ungated] 0]
set added 0
dict for {name entry} $times {
  lassign $entry time count
  if {$name eq "ungated" || $time >= $target - $balance_tolerance} continue
  set stages [expr {min(3, max(1, int(round(($target - $time) / $stage_delay))))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    delay_branch [$block findInst $name] $delay_master eco_balance_$added
    incr added
  }
  puts [format "eco: %s at %.3f ns against %.3f ns, %d buffers" $name $time $target $stages]
}
puts "eco: $added balance buffers"

# Repair slew and capacitance with a margin for the extracted wires, then
# setup and hold, test controls freed as after the tree. With 15% the
# reroute left five data pins up to 2% over the slew limit at ss.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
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
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# Route the touched nets, then protect any long net again
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while 1 {
  tee -variable antenna_log [list check_antennas -report_file $reports/7_eco_antenna.rpt]
  set antenna_nets 0
  regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
  if {$antenna_nets == 0 || $antenna_rounds == 2} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  connect_supplies {*}$supply_nets
  detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Count the router's markers
set drc_count 0
if {[file exists $reports/7_eco_drc.rpt]} {
  set file [open $reports/7_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: $drc_count router markers, $antenna_nets antenna nets"
check_constraints

write_db $build/7_eco.odb

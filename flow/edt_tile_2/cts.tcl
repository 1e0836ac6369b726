# Tile clock tree, release 2.0

source flow/common/setup.tcl
source flow/edt_tile_2/settings.tcl
source flow/edt_tile/views.tcl
source flow/edt_tile/cts_regions.tcl
source flow/edt_tile_2/clock_tree.tcl
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

open_stage $build/5_place.odb
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer met5
estimate_parasitics -placement
set block [ord::get_db_block]
set region_master $tree_root_buffer

# Find the lane stack's and the bank rows' outlines
set lanes [instances_of $lane_master]
find_outlines
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set middle_lanes [lrange $lanes 1 2]
set middle_channel_y [expr {([[[lindex $middle_lanes 0] getBBox] yMin] + [[[lindex $middle_lanes 1] getBBox] yMax]) / 2000.0}]

# Split each clock into a root buffer at its pin, a branch to the lanes and
# one net for each region's sinks
set region_nets {}
set region_sinks {}
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set lane_pins {}
  set pins {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      lappend lane_pins $iterm
    } else {
      # Give each region's clock gates a branch of their own, so that the
      # gated trees are balanced against the region's other registers. On
      # one tree the ungated registers of the merger channel were clocked
      # 0.85 ns before the gated ones.
      lassign [pin_xy $iterm] x y
      set region [region_of $x $y]
      if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} { append region _gates }
      dict lappend pins $region $iterm
    }
  }

  set root_net [new_clock_net ${clock}_root]
  set pin_y [expr {[[[$block findBTerm $clock] getBBox] yMin] / 1000.0}]
  foreach iterm [concat $lane_pins {*}[dict values $pins]] { $iterm disconnect }
  new_buffer clkbuf_${clock}_root $port_net $root_net [expr {$core_left + 2}] $pin_y

  # Give each lane pin a buffer of its own beside it, since one buffer
  # driving all four pins up the west strip left 2 ns of slew at ss.
  # Split the root into a hub in the west strip for the lanes and the
  # regions west, north and south of them, and a hub east of the lanes for
  # the regions around the banks, so that no net spans the whole die.
  set west_hub [new_clock_net ${clock}_west_hub]
  new_buffer clkbuf_${clock}_west_hub $root_net $west_hub [expr {$stack_left - 30}] $pin_y
  set hubs [dict create west $west_hub north $west_hub south $west_hub]
  if {[llength [lsearch -all -glob [dict keys $pins] east*]]} {
    # Repeat the trunk to the east hub in the middle lane channel, since the
    # 1.6 mm wire across the stack left 1.07 ns of slew at the hub at ss.
    set east_trunk [new_clock_net ${clock}_east_trunk]
    new_buffer clkbuf_${clock}_east_trunk $root_net $east_trunk [expr {($stack_left + $stack_right) / 2}] $middle_channel_y
    set east_hub [new_clock_net ${clock}_east_hub]
    new_buffer clkbuf_${clock}_east_hub $east_trunk $east_hub [expr {$stack_right + 15}] \
      [expr {($north_banks_bottom + $south_banks_top) / 2}]
    foreach region {east east_north east_south} { dict set hubs $region $east_hub }

    # Drive the north strip from the east hub too, up the gap between the
    # lanes and the banks, since its registers sit at the strip's east half
    # and the wire from the west hub ran 2 mm round the stack.
    dict set hubs north $east_hub
  }

  set lane_net [new_clock_net ${clock}_lanes]
  new_buffer clkbuf_${clock}_lanes $west_hub $lane_net [expr {$stack_left - 20}] [expr {($stack_top + $stack_bottom) / 2}]
  foreach iterm $lane_pins {
    set lane_name [[$iterm getInst] getName]
    set pin_net [new_clock_net ${clock}_$lane_name]
    lassign [pin_xy $iterm] x y
    new_buffer clkbuf_${clock}_$lane_name $lane_net $pin_net [expr {$stack_left - 12}] $y
    $iterm connect $pin_net
  }

  dict for {region iterms} $pins {
    set net [new_clock_net ${clock}_$region]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm connect $net
    }
    set count [llength $iterms]
    set root_x [expr {$sum_x / $count}]
    set root_y [expr {$sum_y / $count}]

    # Relay a hop of more than 1 mm at its corner, since a rerouted 1.5 mm
    # hop moved its region by up to 0.5 ns after the last balance
    set hub_net [dict get $hubs [regsub {_gates$} $region {}]]
    set hub_box [[[$hub_net getFirstOutput] getInst] getBBox]
    set hub_x [expr {[$hub_box xMin] / 1000.0}]
    set hub_y [expr {[$hub_box yMin] / 1000.0}]
    if {abs($root_x - $hub_x) + abs($root_y - $hub_y) > 1000} {
      set relay [new_clock_net ${clock}_${region}_relay]
      new_buffer clkbuf_${clock}_${region}_relay $hub_net $relay $hub_x $root_y
      set hub_net $relay
    }
    new_buffer clkbuf_${clock}_$region $hub_net $net $root_x $root_y
    lappend region_nets [$net getName]
    dict set region_sinks $clock $region $count
    puts "cts: $clock $region has $count sinks"
  }
}

# Build each region's tree, and the trees behind the clock gates. The
# leaves are named apart from the buffer list, since the tree builder
# otherwise takes the list's largest buffer for every leaf.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend region_nets [$gated getName] }
}
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -clk_nets [join $region_nets " "] -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $tree_leaf_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -apply_ndr none -repair_clock_nets
report_clock_buffers "cts: tree builder"
puts "cts: [group_long_net_sinks 300 120 $tree_join_reach $tree_leaf_buffer] buffers on long tree nets"
puts "cts: [relay_far_sinks 800 sky130_fd_sc_hd__clkbuf_16] relays to far sinks"
detailed_placement
connect_supplies {*}$supply_nets

# Delay each region until its registers meet the lanes' registers. A chain
# stage gives less than its nominal delay once placed, so the regions are
# measured and delayed again until no stage is added.
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
estimate_parasitics -placement
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set added 0
  foreach clock {clk ring_clk} {
    incr added [balance_branches $clock $slow_corner $balance_stage_delay]
  }
  puts "cts: balance pass $pass added $added stages"
  detailed_placement
  connect_supplies {*}$supply_nets
  estimate_parasitics -placement
  if {!$added} break
}
write_db $build/6_cts_tree.odb

# Time with the built tree: the SDC is read again so that the port budgets
# count from the propagated clocks
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/6_cts_latency.rpt
report_region_arrivals cts
report_register_spread cts
report_clock_buffers "cts: tree"
slew_violations "cts: tree" $reports/6_cts_tree_electrical.rpt
clock_path_slew "cts: tree"
report_stage_metrics cts_tree $reports/6_cts_tree.metrics
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -group_path_count 5 -format end > $reports/6_cts_tree_$corner.rpt
  puts [format "cts: tree built, %s setup WNS %.3f ns hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Repair slew and timing at both corners. The test controls are freed so
# that the shift paths get their hold repair too, and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalise the new buffers and sizes
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies {*}$supply_nets
check_constraints

write_db $build/6_cts.odb

# Report timing with wires estimated from the placement
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/6_cts_latency_repaired.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $reports/6_cts_setup_ends_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $reports/6_cts_hold_ends_$corner.rpt
}
report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/6_cts_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -digits 3 > $reports/6_cts_hold.rpt
report_region_arrivals cts_repaired
report_register_spread cts_repaired
set slew_pins [slew_violations "cts: repaired" $reports/6_cts_electrical.rpt]
report_stage_metrics cts $reports/6_cts.metrics clock_buffers [report_clock_buffers "cts: repaired"] \
  hold_buffers [llength [get_cells -quiet hold*]] slew_violations $slew_pins \
  clock_path_slew_violations [clock_path_slew "cts: repaired"]

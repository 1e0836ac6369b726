# Tile global placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/edt_tile/settings.tcl
source flow/edt_tile/views.tcl
open_stage $build/3_pdn.odb
read_constraints $func_sdc
set block [ord::get_db_block]

# Free the test controls that the SDC holds constant, because repair leaves a
# constant net unbuffered and the shift paths need hold repair later.
unset_case_analysis [get_ports {scan_en test_mode}]

# give each tie cell one load
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

# keep tie cells off the cells that break npc.2 beside them
set_placement_padding -masters $tie_master -left 1 -right 1

# place the top's cells around the fixed lanes and banks
# This first pass has no timing repair, so that the chains are stitched on the
# synthesized nets.
global_placement -density $place_density -pad_left 1 -pad_right 1

# split the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [scan_flops] {
  switch [clock_root $inst] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "global_place: [$inst getName] is clocked from neither clk nor ring_clk" }
  }
}
puts "global_place: [llength $core_flops] scan flops on clk, [llength $ring_flops] on ring_clk"

# cut the clk flops into the core chains by x, and order each chain and the ring chain by place
# A synchroniser's stages stay together as one unit, so no segment ends on a first stage.
set segments {}
foreach group [split_units [chain_units $core_flops] $core_chains] {
  lappend segments [serpentine $group 2.72]
}
lappend segments [serpentine [chain_units $ring_flops] 2.72]

# stitch each chain from the last lane's scan_out through the top's segment to its scan-out port
# Lane 0's scan_in pins keep the port nets that the RTL gives them.
set last_lane [lindex [instances_of $lane_master] end]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_bterm getNet]
  set lane_pin [$last_lane findITerm "scan_out\[$chain\]"]
  if {[$lane_pin getNet] ne $port_net} {
    error "global_place: [$last_lane getName]/scan_out\[$chain\] does not drive scan_out\[$chain\]"
  }
  $lane_pin disconnect
  set source [odb::dbNet_create $block "scan_lane_out_$chain"]
  $lane_pin connect $source
  foreach inst [lindex $segments $chain] {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $source
    set source [[$inst findITerm Q] getNet]
  }
  $out_bterm disconnect
  $out_bterm connect $source
  odb::dbNet_destroy $port_net
  puts "global_place: chain $chain takes [llength [lindex $segments $chain]] top flops after [$last_lane getName]"
}

# buffer the ports and repair slew, capacitance and long wires
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# place again, timing-driven with the chains and buffers in, then repair setup
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -max_utilization 60
report_worst_slack -max
report_tns

# join the supplies of cells added in this stage
global_connect
write_db $build/4_gpl.odb

# Lane clock tree, release 2.0

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

open_stage $build/5_place.odb
read_constraints $func_sdc
read_constraints $clock_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Build the trees of clk and ring_clk. Leaf clusters of up to 24 registers
# within 100 um, each on a clkbuf_8; the gates' outputs get trees of their
# own. No non-default rule, since repair after the tree stops on one
# (ODB-0445).
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $tree_leaf_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr none -repair_clock_nets
detailed_placement
connect_supplies {*}$supply_nets
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
estimate_parasitics -placement

# The registers below each clock gate of clk, found through the gate's tree
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm Q] ne "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$master findMTerm X] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend gates $inst
  }
  return $gates
}

# Mean arrival at ss of each gate's registers and of the ungated ones, in ns
proc branch_arrivals {} {
  set arrivals [dict get [::clock_arrival::latencies] clk]
  set gated {}
  set times {}
  foreach gate [clock_gates] {
    set values {}
    foreach name [gate_registers $gate] {
      set pin [sta::find_pin $name]
      dict set gated $name 1
      if {$pin ne "NULL" && [dict exists $arrivals $pin $::slow_corner]} {
        lappend values [expr {[dict get $arrivals $pin $::slow_corner] * 1e9}]
      }
    }
    if {[llength $values]} {
      dict set times [$gate getName] [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
  }
  set values {}
  dict for {pin corners} $arrivals {
    if {[dict exists $gated [get_full_name $pin]]} continue
    lappend values [expr {[dict get $corners $::slow_corner] * 1e9}]
  }
  dict set times ungated [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  return $times
}

# Delay early gated branches toward the ungated registers. The tree builder
# balances each gate's own tree, but not the gates against each other: the
# line buffer's slot gates came out 0.2 to 0.3 ns before the ungated
# registers at ss. A clock buffer behind a gate's output delays its branch
# and toggles only while the gate is open, and clock buffers scale with the
# tree across corners.
set delay_master [[ord::get_db] findMaster $tree_delay_buffer]
set added 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set times [branch_arrivals]
  set target [lindex [dict get $times ungated] 0]
  set early 0
  dict for {name entry} $times {
    lassign $entry time count
    if {$name eq "ungated" || $time >= $target - $balance_tolerance} continue
    set gate [$block findInst $name]
    set pin [$gate findITerm GCLK]
    set branch [$pin getNet]
    set gated [odb::dbNet_create $block clknet_balance_$added]
    $gated setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clkbuf_balance_$added]
    $pin disconnect
    $pin connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: pass %d, %s at %.3f ns against %.3f ns, delayed" $pass $name $time $target]
    incr added
    incr early
  }
  if {!$early} break
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
}
connect_supplies {*}$supply_nets
estimate_parasitics -placement
puts "cts: $added balance buffers"
set handle [open $reports/6_cts_branches.txt w]
dict for {name entry} [branch_arrivals] { puts $handle "$name [lindex $entry 0] [lindex $entry 1]" }
close $handle

report_clock_latency -digits 3 > $reports/6_cts_latency.rpt
report_stage_metrics cts_tree $reports/6_cts_tree.metrics balance_buffers $added

# Repair slew and timing at both corners. The test controls are freed so
# that the shift paths into every SCD pin get their hold repair too, and
# held again for the reports.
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
report_checks -path_delay max -group_path_count 5 -format end > $reports/6_cts_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/6_cts_hold_ends.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_stage_metrics cts $reports/6_cts.metrics \
  clock_buffers [llength [get_cells -quiet clkbuf_*]] balance_buffers $added

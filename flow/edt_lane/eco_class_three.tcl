# Lane class-three change on the routed lane

source flow/common/setup.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)
set frozen $::env(FROZEN)
set stage 9_class_three
if {[info exists ::env(ECO_STAGE)]} { set stage $::env(ECO_STAGE) }
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Read the signed-off lane, and the frozen nets that the change taps
open_stage $frozen/8_final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build/class_three_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Keep each net's pins and each cell's place and master, fill aside
remove_fillers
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
puts "eco_class_three: [dict size $before_cells] cells after fill removal"

# Route globally again, with route.tcl's adjustments, as the base for the
# incremental reroute
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_iterations 50
global_route -start_incremental

# Find cells and nets by their netlist names, whose brackets odb escapes
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco_class_three: no cell $name" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  if {$net eq "NULL"} { error "eco_class_three: no net $name" }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco_class_three: [$inst getName]/$pin is open" }
  return $net
}
# Take an input port's buffered net, since sign-off wants a buffer between
# every port and the logic
proc buffered_port_net {name} {
  set loads {}
  foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match *__diode_* [[$inst getMaster] getName]]} { lappend loads $inst }
  }
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match *__buf_* [[$buffer getMaster] getName]]} {
    error "eco_class_three: port $name has no single input buffer"
  }
  return [pin_net $buffer X]
}

# Create a cell with its pin connections, at the mean place of the placed
# cells on its nets, or on the nets given as near
set added {}
proc add_cell {master name connections {near {}}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco_class_three: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[llength $near] && [lsearch -exact $near $net] < 0} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
      lassign [$other getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} { error "eco_class_three: $name connects to no placed cell" }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc new_net {name} {
  return [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
}

# Move a register's data pin onto a new net, and return the old one
proc cut_data {inst pin name} {
  set old [pin_net $inst $pin]
  set new [new_net $name]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $new
  return [list $old $new]
}

# Take the 16 free spare flops nearest the ring decode, the loads of the
# held core address, where the spare kits put them for this change. The
# register's data input, read-back and write enable all sit near the ring
# node, and one cluster keeps its gated clock net short.
set anchor_x 0
set anchor_y 0
set count 0
for {set bit 0} {$bit < 9} {incr bit} {
  set net [pin_net [find_inst "u_ring_node.handshake_address\[$bit\]_reg"] Q]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
    incr count
  }
}
set anchor_x [expr {$anchor_x / $count}]
set anchor_y [expr {$anchor_y / $count}]
puts "eco_class_three: ring decode at ([expr {$anchor_x / 1000.0}], [expr {$anchor_y / 1000.0}])"
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_flop_* [$inst getName]]} continue
  if {[[$inst findITerm Q] getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  lappend spares [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $inst]
}
set nearest {}
foreach entry [lrange [lsort -integer -index 0 $spares] 0 15] {
  set inst [lindex $entry 1]
  lappend nearest [list {*}[$inst getLocation] $inst]
}
if {[llength $nearest] != 16} { error "eco_class_three: [llength $nearest] free spare flops" }

# Order the flops west to east and then south to north, so that bits 0 to 7
# and 8 to 15 each form one column of the spare kits with its own clock gate
set by_x [lsort -integer -index 0 $nearest]
set threshold_flops {}
foreach half [list [lrange $by_x 0 7] [lrange $by_x 8 15]] {
  foreach entry [lsort -integer -index 1 $half] { lappend threshold_flops [lindex $entry 2] }
}

# Decode the held core address 0x102 and the core write and read of it
for {set bit 0} {$bit < 9} {incr bit} {
  set address($bit) [pin_net [find_inst "u_ring_node.handshake_address\[$bit\]_reg"] Q]
}
set prefix eco_class_three
set address_low [new_net ${prefix}_address_low]
set address_middle [new_net ${prefix}_address_middle]
set address_hit [new_net ${prefix}_address_hit]
add_cell sky130_fd_sc_hd__nor4_1 ${prefix}_address_low_gate [list A $address(7) B $address(6) C $address(5) D $address(4) Y $address_low]
add_cell sky130_fd_sc_hd__nor3_1 ${prefix}_address_middle_gate [list A $address(3) B $address(2) C $address(0) Y $address_middle]
add_cell sky130_fd_sc_hd__and4_1 ${prefix}_address_hit_gate [list A $address(8) B $address(1) C $address_low D $address_middle X $address_hit]

set request_seen [pin_net [find_inst u_ring_node.u_request_sync.data_out_reg] Q]
set armed [pin_net [find_inst u_ring_node.armed_reg] Q]
set acknowledge [pin_net [find_inst u_ring_node.acknowledge_reg] Q]
set handshake_read [pin_net [find_inst u_ring_node.handshake_read_reg] Q]
set core_reset_n [pin_net [find_inst core_reset_n_reg] Q]
set take [new_net ${prefix}_take]
set write [new_net ${prefix}_write]
set read [new_net ${prefix}_read]
set enable [new_net ${prefix}_enable]
add_cell sky130_fd_sc_hd__and3b_1 ${prefix}_take_gate [list A_N $acknowledge B $request_seen C $armed X $take]
add_cell sky130_fd_sc_hd__and3b_1 ${prefix}_write_gate [list A_N $handshake_read B $take C $address_hit X $write]
add_cell sky130_fd_sc_hd__and3_4 ${prefix}_read_gate [list A $take B $handshake_read C $address_hit X $read]

# Open the register's clock gate on a write, and in reset like every
# other gate
add_cell sky130_fd_sc_hd__or2b_1 ${prefix}_enable_gate [list A $write B_N $core_reset_n X $enable]
foreach half {west east} first {0 8} {
  set gated_clock($half) [new_net u_registers.class3_threshold_clk_$half]
  $gated_clock($half) setSigType CLOCK
  set spare_clock($half) [pin_net [lindex $threshold_flops $first] CLK]
}

# Rewire the spare flops as the register. Each takes the class-two
# register's data net, which is the same write data with the same reset
# value (0xFFFF), through a buffer beside that register: the frozen
# drivers of these nets are small and missed the slew limit at ss with the
# extra wire. The flops join the scan chain ahead of bit 0 of the
# class-two register.
set chain_sink [find_inst "u_registers.class2_threshold\[0\]_reg"]
set scan_source [pin_net $chain_sink SCD]
set scan_enable [pin_net $chain_sink SCE]
set scan_entry [new_net ${prefix}_scan_entry]
set scan_data $scan_entry
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [lindex $threshold_flops $bit]
  set class2_data [pin_net [find_inst "u_registers.class2_threshold\[$bit\]_reg"] D]
  set data [new_net ${prefix}_data_$bit]
  add_cell sky130_fd_sc_hd__buf_2 ${prefix}_data_buffer_$bit [list A $class2_data X $data] [list $class2_data]
  set threshold($bit) [new_net "u_registers.class3_threshold\[$bit\]"]
  foreach pin {CLK D SCD SCE} { [$flop findITerm $pin] disconnect }
  [$flop findITerm CLK] connect $gated_clock([expr {$bit < 8 ? "west" : "east"}])
  [$flop findITerm D] connect $data
  [$flop findITerm SCD] connect $scan_data
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm Q] connect $threshold($bit)
  set scan_data $threshold($bit)
  puts "eco_class_three: [$flop getName] holds class-three threshold bit $bit"
}
[$chain_sink findITerm SCD] disconnect
[$chain_sink findITerm SCD] connect $scan_data

# Delay the chain's entry into the register, whose gated clock comes
# later than the clock of the flop before it: the hop missed hold at ff
# by 0.03 ns without it
add_cell sky130_fd_sc_hd__dlygate4sd3_1 ${prefix}_scan_delay [list A $scan_source X $scan_entry] [list $scan_entry]

# Clock each column of the register from its spare flops' own leaf of the
# tree. One sdlclkp_2 for all 16 flops gave 273 ps of clock slew at tt,
# against 150 ps.
set class2_gate [find_inst u_registers.u_class2_threshold_gate.u_gate]
foreach half {west east} {
  add_cell sky130_fd_sc_hd__sdlclkp_4 u_registers.u_class3_threshold_gate.u_gate_$half \
    [list CLK $spare_clock($half) GATE $enable SCE [pin_net $class2_gate SCE] GCLK $gated_clock($half)] \
    [list $gated_clock($half)]
}

# Read back the register: the frozen read data is 0 at 0x102. Each gate
# sits beside its sample flop, so that the frozen read path keeps its
# short last wire, and a buffer beside the spare flop drives the way
# there, up to 0.2 mm, which a spare flop's own output drove with 1.6 ns
# of slew at ss.
for {set bit 0} {$bit < 16} {incr bit} {
  set sample [find_inst "u_ring_node.read_sample\[$bit\]_reg"]
  set threshold_read [new_net ${prefix}_threshold_read_$bit]
  add_cell sky130_fd_sc_hd__buf_2 ${prefix}_threshold_read_buffer_$bit [list A $threshold($bit) X $threshold_read] [list $threshold($bit)]
  lassign [cut_data $sample D ${prefix}_sample_$bit] old new
  add_cell sky130_fd_sc_hd__a21o_1 ${prefix}_sample_gate_$bit [list A1 $threshold_read A2 $read B1 $old X $new] [list $new]
}

# Serve 0x102 on the ring: the frozen decoder's net is turned off there
lassign [dict get $frozen_nets address_used] used_name used_inverted
set used [find_net $used_name]
for {set bit 0} {$bit < 9} {incr bit} {
  set ring_address($bit) [buffered_port_net "ring_in_data\[[expr {16 + $bit}]\]"]
}
set ring_low [new_net ${prefix}_ring_address_low]
set ring_middle [new_net ${prefix}_ring_address_middle]
set ring_hit [new_net ${prefix}_ring_address_hit]
set used_new [new_net ${prefix}_address_used]
set used_loads {}
foreach iterm [$used getITerms] {
  if {[$iterm isInputSignal]} { lappend used_loads $iterm }
}
add_cell sky130_fd_sc_hd__nor4_1 ${prefix}_ring_address_low_gate [list A $ring_address(7) B $ring_address(6) C $ring_address(5) D $ring_address(4) Y $ring_low]
add_cell sky130_fd_sc_hd__nor3_1 ${prefix}_ring_address_middle_gate [list A $ring_address(3) B $ring_address(2) C $ring_address(0) Y $ring_middle]
add_cell sky130_fd_sc_hd__and4_1 ${prefix}_ring_address_hit_gate [list A $ring_address(8) B $ring_address(1) C $ring_low D $ring_middle X $ring_hit]
if {$used_inverted} {
  add_cell sky130_fd_sc_hd__nor2b_1 ${prefix}_address_used_gate [list A $ring_hit B_N $used Y $used_new]
} else {
  add_cell sky130_fd_sc_hd__or2_1 ${prefix}_address_used_gate [list A $ring_hit B $used X $used_new]
}
foreach iterm $used_loads {
  $iterm disconnect
  $iterm connect $used_new
}

# Drive the threshold over to the compare at the FIFO output, about
# 0.9 mm away. A buf_2 left 2.0 ns of slew at ss on these wires.
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [dict get $frozen_nets head_sum $bit] name inverted
  set sum($bit) [find_net $name]
  set sum_inverted($bit) $inverted
  set threshold_far($bit) [new_net ${prefix}_threshold_$bit]
}
for {set bit 0} {$bit < 16} {incr bit} {
  add_cell sky130_fd_sc_hd__buf_8 ${prefix}_threshold_buffer_$bit [list A $threshold($bit) X $threshold_far($bit)] [list $threshold($bit)]
}

# Compare the FIFO head's sum with the threshold. Bit i generates where
# the sum has a 1 and the threshold a 0, and propagates where the sum is
# not below the threshold; a tree of and-or cells joins the bits. Some sum
# bits exist only inverted in the frozen netlist, so their cells take the
# inverted net.
proc compare {low high need_propagate} {
  global prefix sum sum_inverted threshold_far
  if {$low == $high} {
    set generate [new_net ${prefix}_generate_$low]
    if {$sum_inverted($low)} {
      add_cell sky130_fd_sc_hd__nor2_1 ${prefix}_generate_gate_$low [list A $sum($low) B $threshold_far($low) Y $generate] [list $sum($low)]
    } else {
      add_cell sky130_fd_sc_hd__nor2b_1 ${prefix}_generate_gate_$low [list A $threshold_far($low) B_N $sum($low) Y $generate] [list $sum($low)]
    }
    if {!$need_propagate} { return [list $generate {}] }
    set propagate [new_net ${prefix}_propagate_$low]
    if {$sum_inverted($low)} {
      add_cell sky130_fd_sc_hd__nand2_1 ${prefix}_propagate_gate_$low [list A $sum($low) B $threshold_far($low) Y $propagate] [list $sum($low)]
    } else {
      add_cell sky130_fd_sc_hd__or2b_1 ${prefix}_propagate_gate_$low [list A $sum($low) B_N $threshold_far($low) X $propagate] [list $sum($low)]
    }
    return [list $generate $propagate]
  }
  set middle [expr {($low + $high + 1) / 2}]
  lassign [compare $middle $high 1] generate_high propagate_high
  lassign [compare $low [expr {$middle - 1}] $need_propagate] generate_low propagate_low
  set generate [new_net ${prefix}_generate_${low}_$high]
  add_cell sky130_fd_sc_hd__a21o_1 ${prefix}_generate_gate_${low}_$high \
    [list A1 $propagate_high A2 $generate_low B1 $generate_high X $generate]
  if {!$need_propagate} { return [list $generate {}] }
  set propagate [new_net ${prefix}_propagate_${low}_$high]
  add_cell sky130_fd_sc_hd__and2_1 ${prefix}_propagate_gate_${low}_$high \
    [list A $propagate_high B $propagate_low X $propagate]
  return [list $generate $propagate]
}
set above [lindex [compare 0 15 0] 0]

# Give class 3 above the threshold. A record has exactly one of the two
# class bits set, and a marker or reset neither, so either bit set marks
# a record and no marker or reset term is needed.
set high_flop [find_inst "u_output.cand_data\[31\]_reg"]
set low_flop [find_inst "u_output.cand_data\[30\]_reg"]
lassign [cut_data $high_flop D ${prefix}_class_high] high_old high_new
lassign [cut_data $low_flop D ${prefix}_class_low] low_old low_new
add_cell sky130_fd_sc_hd__a21o_1 ${prefix}_class_high_gate [list A1 $above A2 $low_old B1 $high_old X $high_new] [list $high_new]
add_cell sky130_fd_sc_hd__a21o_1 ${prefix}_class_low_gate [list A1 $above A2 $high_old B1 $low_old X $low_new] [list $low_new]
puts "eco_class_three: [llength $added] cells added, 16 spare flops rewired"

# Legalise only the new cells
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend kept $inst
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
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
puts "eco_class_three: rerouting [llength $touched] nets"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Route the touched nets, then protect any long net again. The frozen
# cells stay locked, since the diode placement moved one of them.
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while 1 {
  tee -variable antenna_log [list check_antennas -report_file $reports/${stage}_antenna.rpt]
  set antenna_nets 0
  regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets
  if {$antenna_nets == 0 || $antenna_rounds == 2} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  connect_supplies {*}$supply_nets
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Count the router's markers
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set file [open $reports/${stage}_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco_class_three: $drc_count router markers, $antenna_nets antenna nets"
foreach inst $kept { $inst setPlacementStatus PLACED }

# Count the change against the frozen cells, taps, ties and fill aside
proc counted {master} {
  return [expr {$master ne $::tap_master && ![string match sky130_fd_sc_hd__fill_* $master]}]
}
set lane_cells 0
dict for {name was} $before_cells {
  if {[counted [lindex $was 1]]} { incr lane_cells }
}
set cells_added 0
set cells_resized 0
set cells_moved 0
set after_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after_names $name 1
  if {![counted $master]} continue
  if {![dict exists $before_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $before_cells $name] location was_master
  if {$was_master ne $master} { incr cells_resized }
  if {$location ne [$inst getLocation]} { incr cells_moved }
}
set cells_removed 0
dict for {name was} $before_cells {
  if {[counted [lindex $was 1]] && ![dict exists $after_names $name]} { incr cells_removed }
}
set changed_cells [expr {$cells_added + $cells_removed + $cells_moved}]
set share [expr {100.0 * $changed_cells / $lane_cells}]
set handle [open $reports/${stage}_cells.txt w]
foreach line [list \
  "lane_cells $lane_cells" "cells_added $cells_added" "cells_removed $cells_removed" \
  "cells_resized $cells_resized" "cells_moved $cells_moved" "spare_flops_used 16" \
  "changed_pct [format %.2f $share]" "limit_pct 2.00" "nets_rerouted [llength $touched]" \
  "drc_count $drc_count" "antenna_nets $antenna_nets"] {
  puts "eco_class_three: $line"
  puts $handle $line
}
close $handle
if {$share > 2.0} { puts "eco_class_three: FAIL, the change touches [format %.2f $share]% of the lane's cells" }

# Fill the rows' gaps again and join the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies {*}$supply_nets
check_constraints

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
puts "eco_class_three: wrote $build/$stage.odb and $build/$stage.def"

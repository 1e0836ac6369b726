# Tile repair on extracted wires

source flow/common/setup.tcl
source flow/edt_tile/settings.tcl
source flow/edt_tile/views.tcl
source flow/edt_tile/cts_regions.tcl
source flow/edt_tile/routing.tcl
set reports $build/reports
file mkdir $reports
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set step $::env(ECO_STEP)
set source_stage [dict get {balance 7_route repair 7_balance fix 7_eco timing 7_antenna} $step]

# Read the routed tile and its extracted wires
open_stage $build/$source_stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer met5
foreach corner $corners {
  read_spef -corner $corner $build/${source_stage}_$corner.spef
}
report_stage_metrics ${step}_before $reports/7_${step}_before.metrics
find_outlines
report_region_arrivals $step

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

# Legalise only cells that are new or resized since the snapshot
# No padding here: the router's antenna diodes already sit beside some tie
# cells, and the padding check would fail on cells that do not move.
proc legalize_new {before_cells} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    if {[lindex [dict get $before_cells $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  check_placement -verbose
  connect_supplies {*}$::supply_nets
}

# Put a buffer behind each hold cell whose net spans more than max_span
proc buffer_hold_cells {max_span master} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    set points [list [pin_xy [$inst findITerm X]]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        lappend points [pin_xy $iterm]
      }
    }
    if {[span $points] <= $max_span} continue
    set name [$inst getName]_drive
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set driven [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Give a weak buffer driving a macro pin over more than max_span a stronger master
proc upsize_macro_drivers {max_span master} {
  set strong [[ord::get_db] findMaster $master]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_[12]$} [[$inst getMaster] getName]]} continue
    set points [list [pin_xy $driver]]
    set macro_load 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend points [pin_xy $iterm]
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_load 1 }
    }
    if {!$macro_load || [span $points] <= $max_span} continue
    $inst swapMaster $strong
    incr count
  }
  return $count
}

# Relay each signal net with a load over fraction of the design's slew limit
# at any corner: a buffer halfway along the L from the driver to the loads'
# centre drives every load. The limit is lowered for the search and set back
# to the SDC's after it.
# The point of a net's routed wire, every 10 um along its segments, whose
# larger reach to either end is least; halfway along the L between the ends
# where the net has no wire
proc route_midpoint {net from_x from_y to_x to_y} {
  set points {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $starts} {
        set last {}
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT} continue
      if {[catch {$decoder getPoint} point] || [llength $point] != 2} continue
      set x [expr {[lindex $point 0] / 1000.0}]
      set y [expr {[lindex $point 1] / 1000.0}]
      if {[llength $last] && $op == $odb::dbWireDecoder_POINT} {
        lassign $last last_x last_y
        set steps [expr {int((abs($x - $last_x) + abs($y - $last_y)) / 10)}]
        for {set step 1} {$step < $steps} {incr step} {
          lappend points [list [expr {$last_x + ($x - $last_x) * $step / $steps}] [expr {$last_y + ($y - $last_y) * $step / $steps}]]
        }
      }
      lappend points [list $x $y]
      set last [list $x $y]
    }
  }
  if {![llength $points]} {
    set half [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / 2}]
    set leg [expr {abs($to_x - $from_x)}]
    if {$half <= $leg} {
      return [list [expr {$from_x + ($to_x > $from_x ? $half : -$half)}] $from_y]
    }
    set rest [expr {$half - $leg}]
    return [list $to_x [expr {$from_y + ($to_y > $from_y ? $rest : -$rest)}]]
  }
  set best {}
  set best_reach inf
  foreach point $points {
    lassign $point x y
    set reach [expr {max(abs($x - $from_x) + abs($y - $from_y), abs($x - $to_x) + abs($y - $to_y))}]
    if {$reach < $best_reach} {
      set best_reach $reach
      set best $point
    }
  }
  return $best
}

proc relay_slow_nets {fraction master} {
  set block [ord::get_db_block]
  set file [open $::func_sdc]
  regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} [read $file] -> limit
  close $file
  set_max_transition [expr {$fraction * $limit}] [current_design]
  set nets {}
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  set_max_transition $limit [current_design]
  set added 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] driver_x driver_y
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set points [lmap iterm $loads {pin_xy $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set relay_net [odb::dbNet_create $block relay_net_$added]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] relay_$added]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $relay_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $relay_net

    # Place it on the net's own route, at the point that leaves the two
    # halves closest in reach. Halfway along the L fell inside a lane for a
    # net from the west strip to the north strip, and the relay, legalized
    # into a channel, drove 1.9 mm of met1 and met2 back around the lanes.
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lassign [route_midpoint $net $driver_x $driver_y $x $y] relay_x relay_y
    $buffer setLocation [expr {round($relay_x * 1000)}] [expr {round($relay_y * 1000)}]
    $buffer setPlacementStatus PLACED
    puts "eco: relayed $name, [llength $loads] loads [format %.0f $reach] um from its driver"
    incr added
  }
  return $added
}

# Route globally again, with route.tcl's adjustments, as the base for the
# incremental reroute
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15
global_route -congestion_iterations 50
global_route -start_incremental

if {$step eq "balance"} {
  # Balance the clock regions again on the extracted wires
  # The chains were sized on placement estimates, and the routed trees came
  # out up to 1 ns apart at ss (run Tile routing). The repair step follows on
  # the rerouted and extracted chains, since new nets have no parasitics here.
  set region_master sky130_fd_sc_hd__clkbuf_16
  foreach clock {clk ring_clk} {
    balance_branches $clock $slow_corner 0.24
  }
} elseif {$step eq "fix"} {
  # Repair what the last reroute and its antenna diodes left over the slew
  # and capacitance limits, now on the extracted wires. A 1.1 mm scan net
  # with eleven diodes read 0.755 ns of slew at ss after the repair step,
  # and repair_design only resized around it, so each net still over the
  # limit gets a relay buffer first.
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "eco: [relay_slow_nets 0.9 sky130_fd_sc_hd__buf_8] slow nets relayed"
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$step eq "timing"} {
  # Repair setup and hold on the extracted wires after the last step that
  # changes the routed tile, the antenna rounds, whose buffers no earlier
  # repair has timed. The antenna rounds follow again on the GDS.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Repair slew and capacitance with a margin for the extracted wires, then
  # setup and hold, test controls freed as after the tree. The global route's
  # estimates read the tile's setup slack 4 ns worse at ss than its extracted
  # wires do, so the last repair is made here.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

  # Buffer behind any hold cell that drives a long net, then repair hold
  # again. A delay cell in front of the four lanes' rst_n pins left 1.6 ns
  # of slew at ss, and repair_design cannot follow the hold repair here,
  # since it stops on the nets that the hold repair split (RSZ-0074).
  puts "eco: [buffer_hold_cells 150 sky130_fd_sc_hd__buf_4] hold cells buffered"

  # Upsize weak buffers that drive a macro over a long wire. New nets have
  # no parasitics in this session, so repair sized some on wire load models:
  # a clkbuf_2 drove two lanes' pix_data pins 460 um apart with 1.34 ns of
  # slew at ss, and a buf_2 an SRAM address pin and five diodes with 0.80 ns.
  puts "eco: [upsize_macro_drivers 200 sky130_fd_sc_hd__buf_8] macro drivers upsized"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Legalise only new and resized cells
legalize_new $before_cells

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
puts "eco: $step rerouting [llength $touched] nets"
global_route -end_incremental -congestion_report_file $reports/7_${step}_congestion.rpt
set scheme [prepare_reroute $step [llength $touched] $reroute_scheme $reroute_net_limit]
check_constraints

# Route in a session of its own (detail_route.tcl), since the router
# started from far more markers after other work in the same session
puts "eco: $step leaves [unrouted_nets] nets to route ($scheme)"
write_db $build/[dict get {balance 7_balance repair 7_eco fix 7_fix timing 7_timing} $step]_unrouted.odb

# Tile clock trees by region

# The lane stack is a wall for the top's vertical wires, since the lanes
# block met1 to met4 and met5 runs east-west. A tree built over the whole die
# put one buffer in a lane channel for registers above and below the stack,
# and its wires went round the lanes (up to 3.9 mm for 1.6 mm, 1.7 ns of
# clock slew). Each clock is therefore split by hand into regions that need
# no wire across the stack: the west strip, the strips north and south of
# the lanes, and the east. The tree builder then builds each region's tree,
# and each region is delayed by a chain of buffers until its registers meet
# the lanes' registers.

# Region of a point: west, north or south of the lane stack, or east of it
# in the write strip beyond either bank row or else in the merger channel.
# The gaps beside the banks open into the channel, so their registers join
# its tree, and no tree reaches round a bank.
proc region_of {x y} {
  if {$x < $::stack_left} { return west }
  if {$x > $::stack_right} {
    if {$y > $::north_banks_top} { return east_north }
    if {$y < $::south_banks_bottom} { return east_south }
    return east
  }
  if {$y > $::stack_top} { return north }
  if {$y < $::stack_bottom} { return south }
  if {$x - $::stack_left < $::stack_right - $x} { return west }
  return east
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc new_buffer {name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::region_master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Find the lane stack's and the bank rows' outlines
proc find_outlines {} {
  set ::stack_left 1e9
  set ::stack_right -1e9
  set ::stack_top -1e9
  set ::stack_bottom 1e9
  foreach lane [instances_of $::lane_master] {
    set box [$lane getBBox]
    set ::stack_left [expr {min($::stack_left, [$box xMin] / 1000.0)}]
    set ::stack_right [expr {max($::stack_right, [$box xMax] / 1000.0)}]
    set ::stack_top [expr {max($::stack_top, [$box yMax] / 1000.0)}]
    set ::stack_bottom [expr {min($::stack_bottom, [$box yMin] / 1000.0)}]
  }
  set ::north_banks_bottom -1e9
  set ::north_banks_top -1e9
  set ::south_banks_top 1e9
  set ::south_banks_bottom 1e9
  foreach bank [instances_of $::sram_master] {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MX"} {
      set ::north_banks_bottom [expr {max($::north_banks_bottom, [$box yMin] / 1000.0)}]
      set ::north_banks_top [expr {max($::north_banks_top, [$box yMax] / 1000.0)}]
    } else {
      set ::south_banks_top [expr {min($::south_banks_top, [$box yMax] / 1000.0)}]
      set ::south_banks_bottom [expr {min($::south_banks_bottom, [$box yMin] / 1000.0)}]
    }
  }
}

# Delay each branch of a clock until its registers meet the lanes' registers
# The target is the lanes' pin arrival plus their own insertion delay from
# the lanes' view at the corner, or the latest region if that is later. A
# branch that is early gets a chain of buffers in front of its root buffer.
proc balance_branches {clock corner stage_delay} {
  set block [ord::get_db_block]
  set times [region_arrivals $clock $corner]
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set added 0
  dict for {branch time} $times {
    set stages [expr {int(round(($latest - $time) / $stage_delay))}]
    puts [format "balance: %s %s at %.3f ns, %d delay stages to %.3f ns" $clock $branch $time $stages $latest]
    if {$stages == 0} continue
    set root_buffer [$block findInst clkbuf_${clock}_$branch]
    set net [[$root_buffer findITerm A] getNet]

    # Place the chain beside its driver, the hub, so that the hub's own net
    # stays short and the chain's last buffer drives the wire to the region.
    set box ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
    }
    if {$box eq ""} { error "balance: no driver on [$net getName]" }
    set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_${clock}_${branch}_delay_*]]
    for {set index $first} {$index < $first + $stages} {incr index} {
      set next [new_clock_net ${clock}_${branch}_delay_$index]
      new_buffer clkbuf_${clock}_${branch}_delay_$index $net $next [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]
      set net $next
    }
    [$root_buffer findITerm A] disconnect
    [$root_buffer findITerm A] connect $net
    incr added $stages
  }
  return $added
}

# Mean clock arrival of the lanes' registers and of each region's registers
# at one corner, in ns
proc region_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set lanes [instances_of $::lane_master]
  set lane_pins [lmap lane $lanes {expr {"[$lane getName]/$clock"}}]
  set times [dict create lanes [expr {[mean_arrival $lane_pins $corner] + [lane_insertion $clock $corner]}]]
  set region_time {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin arrivals} [dict get $registers $clock] {
    set region [branch_of [sta::sta_to_db_pin $pin] $clock]
    if {$region eq ""} { error "cts: no branch root above [get_full_name $pin]" }
    dict lappend region_time $region [expr {[dict get $arrivals $corner] * 1e9}]
  }
  dict for {region values} $region_time {
    dict set times $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $times
}

# The branch whose root buffer clocks a register, found by walking up its
# clock path through the tree's buffers and clock gates
proc branch_of {iterm clock} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp "^clkbuf_${clock}_(.+)\$" [$inst getName] -> branch]
        && ![regexp {_delay_[0-9]+$|_relay$|_hub$|_trunk$|^root$} $branch]} {
      return $branch
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Print each region's mean arrival against the lanes' at every corner
proc report_region_arrivals {label} {
  foreach clock {clk ring_clk} {
    foreach corner $::corners {
      set times [region_arrivals $clock $corner]
      set lanes [dict get $times lanes]
      set line [format "arrival %s %s %s:" $label $clock $corner]
      dict for {branch time} $times {
        append line [format " %s %.3f (%+.3f)" $branch $time [expr {$time - $lanes}]]
      }
      puts $line
    }
  }
}

# Mean clock arrival of a list of clock pins at one corner, in ns
proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    dict for {clock corners} $times {
      if {[dict exists $corners $corner]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
  }
  if {$count == 0} { error "cts: no clock arrival at [lrange $pins 0 2]" }
  return [expr {$sum / $count * 1e9}]
}

# The lanes' own insertion delay at a corner: the middle of the earliest and
# latest clock tree paths of the rising edge in the lane's timing view
proc lane_insertion {pin corner} {
  set cell [get_lib_cells -quiet */edt_lane]
  set lib_file [dict get $::lane_libs $corner]
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([0-9.]+)"\)} $text -> rise
    lappend values $rise
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Give the registers of each long leaf net buffers of their own
# The tree builder hangs registers that it cannot cluster straight on its
# leaf nets, and in the merger channel and the write strips those nets reach
# 600 to 1,100 um round the banks (339 ps of clock slew at tt). Every
# register, clock gate or SRAM clock pin on a net longer than max_span moves
# to a group no wider than group_span, and each group gets a buffer at its
# centre, so that the net's sinks all stay one buffer deep.
proc bound_leaf_nets {max_span group_span master} {
  set block [ord::get_db_block]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_xy $iterm]
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$cell getName] ne $::lane_master && ![string match *clkbuf* [$cell getName]] && ![string match *clkinv* [$cell getName]]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks] || [span $points] <= $max_span} continue
    lappend long [list $net $sinks]
  }

  set added 0
  foreach entry $long {
    lassign $entry net sinks
    foreach group [split_sinks $sinks $group_span] {
      set points [lmap iterm $group {pin_xy $iterm}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set name bound_[$net getName]_$added
      set group_net [new_clock_net $name]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      incr added
    }
    puts [format "bound: %s split into %d groups" [$net getName] [llength [split_sinks $sinks $group_span]]]
  }
  return $added
}

# Half-perimeter of a list of points
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve a set of pins across its longer side until each part is small
proc split_sinks {iterms group_span} {
  set points [lmap iterm $iterms {pin_xy $iterm}]
  if {[llength $iterms] <= 16 && [span $points] <= $group_span} { return [list $iterms] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -index 1 [lmap iterm $iterms point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $order] / 2}]
  set first [lmap item [lrange $order 0 $half-1] {lindex $item 0}]
  set second [lmap item [lrange $order $half end] {lindex $item 0}]
  return [concat [split_sinks $first $group_span] [split_sinks $second $group_span]]
}

# Relay each sink of a tree net that lies far from its driver
# After grouping, the SRAM clock net drove group buffers at the far corners
# of the bank column, 1.15 mm from its driver, and its antenna diodes there
# saw 0.81 ns of slew at ss. Each sink beyond max_reach gets a buffer
# halfway along the L from the driver.
proc relay_far_sinks {max_reach master} {
  set block [ord::get_db_block]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_xy $iterm] x y
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$reach > $max_reach} { lappend far [list $iterm $driver_x $driver_y $x $y $reach] }
    }
  }
  set added 0
  foreach entry $far {
    lassign $entry iterm driver_x driver_y x y reach
    set net [$iterm getNet]
    set name relay_[$net getName]_$added
    set relay_net [new_clock_net $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    $iterm disconnect
    $iterm connect $relay_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $relay_net

    # Place it halfway along the L, on the leg that holds the midpoint
    set half [expr {$reach / 2}]
    set leg [expr {abs($x - $driver_x)}]
    if {$half <= $leg} {
      set relay_x [expr {$driver_x + ($x > $driver_x ? $half : -$half)}]
      set relay_y $driver_y
    } else {
      set relay_x $x
      set rest [expr {$half - $leg}]
      set relay_y [expr {$driver_y + ($y > $driver_y ? $rest : -$rest)}]
    }
    $buffer setLocation [expr {round($relay_x * 1000)}] [expr {round($relay_y * 1000)}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

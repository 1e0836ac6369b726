# Gated branch balance, release 2.0

# The registers below a clock gate, found through the gate's tree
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

# The clock gates on a clock net; spare gates are tied off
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
      dict set gated $pin 1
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
    if {[dict exists $gated $pin]} continue
    lappend values [expr {[dict get $corners $::slow_corner] * 1e9}]
  }
  dict set times ungated [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  return $times
}

# Put a clock buffer behind a gate's output, where it toggles only while
# the gate is open
proc delay_branch {gate master name} {
  set block [ord::get_db_block]
  set pin [$gate findITerm GCLK]
  set branch [$pin getNet]
  set gated [odb::dbNet_create $block clknet_$name]
  $gated setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $pin disconnect
  $pin connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

# Drive each clock from a clock buffer beside its pin. The tree builder puts
# its root at the middle of the sinks, and the wire from the pin to it,
# driven by the tile's buf_4, had 1.1 ns of slew at ss against the 0.50 ns
# clock-path limit.
proc pin_buffers {master_name clocks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set root_net [odb::dbNet_create $block clknet_pin_$clock]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $root_net }
    set buffer [odb::dbInst_create $block $master clkbuf_pin_$clock]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $root_net
    $buffer setLocation [[$block getCoreArea] xMin] [[$bterm getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "clock: $clock driven from clkbuf_pin_$clock"
  }
}

# Size up each clock buffer that gives a slow edge: a register clock pin over
# leaf_limit, or any other pin of the tree over tree_limit, at the slowest
# corner loaded. Returns the number sized; a buffer already at the largest
# size is reported and left.
proc size_clock_buffers {leaf_limit tree_limit tag} {
  set block [ord::get_db_block]
  set larger {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set over 0
    set worst 0.0
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set limit [expr {[[$load getMaster] findMTerm Q] ne "NULL" ? $leaf_limit : $tree_limit}]
      if {$slew > $limit} { set over 1 }
      set worst [expr {max($worst, $slew)}]
    }
    if {!$over} continue
    if {![dict exists $larger $master]} {
      puts [format "$tag: clock buffer %s is %s already, %.3f ns on its loads" [$inst getName] $master $worst]
      continue
    }
    replace_cell [sta::find_instance [$inst getName]] [dict get $larger $master]
    puts [format "$tag: clock buffer %s from %s at %.3f ns" [$inst getName] $master $worst]
    incr sized
  }
  return $sized
}

# Put a clock buffer in front of an instance's clock input
proc delay_input {inst pin_name master name} {
  set block [ord::get_db_block]
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  set delayed [odb::dbNet_create $block clknet_$name]
  $delayed setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $pin disconnect
  $pin connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Bring the clk branches together at ss. The branches are the registers
# behind each clock gate and the ungated registers, whose tree starts at the
# tree builder's register root (root_name). The target is the latest mean of
# the branches with at least target_registers registers, so that a few
# registers on a small late gate do not delay the whole lane. Each branch
# whose registers come more than tolerance before it gets clock buffers of
# about stage_delay each, at most max_stages in one call: behind its gate,
# where they toggle only while the gate is open, or in front of the register
# root. A buffer behind a gate comes out of its enable's setup time, so a
# gate whose enable has less than enable_slack of setup slack gets its
# buffers in front of its clock input instead. Returns the buffers added.
proc balance_branches {master_name stage_delay tolerance max_stages target_registers enable_slack root_name prefix tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set times [branch_arrivals]
  set target 0.0
  dict for {name entry} $times {
    if {[lindex $entry 1] >= $target_registers} { set target [expr {max($target, [lindex $entry 0])}] }
  }
  set added 0
  dict for {name entry} $times {
    lassign $entry time count
    if {$time >= $target - $tolerance} continue
    set stages [expr {min($max_stages, max(1, int(round(($target - $time) / $stage_delay))))}]
    set ahead 0
    if {$name eq "ungated"} {
      set inst [$block findInst $root_name]
      if {$inst eq "NULL"} {
        puts "$tag: no register root $root_name, ungated registers left at [format %.3f $time] ns"
        continue
      }
    } else {
      set inst [$block findInst $name]
      set slack [get_property [sta::find_pin [$inst getName]/GATE] slack_max]
      set ahead [expr {$slack < $enable_slack}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index 0
      while {[$block findInst clkbuf_${prefix}_$index] ne "NULL"} { incr index }
      if {$name eq "ungated"} {
        delay_input $inst A $master ${prefix}_$index
      } elseif {$ahead} {
        delay_input $inst CLK $master ${prefix}_$index
      } else {
        delay_branch $inst $master ${prefix}_$index
      }
      incr added
    }
    puts [format "$tag: %s (%d registers) at %.3f ns against %.3f ns, %d buffers%s" $name $count $time $target $stages \
      [expr {$ahead ? " ahead of its gate" : ""}]]
  }
  return $added
}

# Latest less earliest arrival at ss of the clk registers, in ns
proc clk_spread {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend values [expr {[dict get $corners $::slow_corner] * 1e9}]
  }
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Give each flop on a trunk net a buffer of its own, beside it. The tree
# builder leaves a few flops on nets that feed other clock buffers: on the
# first routed lane their clock slew was up to 248 ps at tt against the
# 150 ps limit, and one buffer shared by flops far apart made it worse
# (395 ps); on the tree of the fourth one such flop came 0.17 ns before
# every other register at ss. The tree's own buffers are named clkbuf_.
proc buffer_trunk_flops {master_name prefix tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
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
      set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_$index]
      set branch [odb::dbNet_create $block clknet_${prefix}_$index]
      $branch setSigType CLOCK
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      puts "$tag: buffered [$flop getName] off [$net getName]"
      incr index
    }
  }
  return $index
}

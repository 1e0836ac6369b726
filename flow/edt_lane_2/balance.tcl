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

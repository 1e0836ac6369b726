# Scan flops and chains

# The clock port that reaches a register, through clock gates and buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *clkp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match *buf* $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops of the block, spares left out
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}

# Join every SCE pin to the scan enable port
proc connect_scan_enable {enable_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [scan_flops] {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
      incr count
    }
  }
  return $count
}

# The flop that a register's output feeds alone, through its D pin
proc only_follower {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D"} { return "" }
  return [$load getInst]
}

# Group flops into units that stay together in a chain: a register whose
# output feeds only the next register's D pin is followed by it, so that a
# synchroniser's first stage feeds nothing but its second stage and no chain
# ends on one.
proc chain_units {flops} {
  set members {}
  foreach inst $flops { dict set members $inst 1 }
  set follower {}
  set followed {}
  foreach inst $flops {
    set next [only_follower $inst]
    if {$next ne "" && [dict exists $members $next]} {
      dict set follower $inst $next
      dict set followed $next 1
    }
  }
  set units {}
  set taken {}
  set heads {}
  foreach inst $flops {
    if {![dict exists $followed $inst]} { lappend heads $inst }
  }
  foreach inst [concat $heads $flops] {
    if {[dict exists $taken $inst]} continue
    set unit {}
    while {$inst ne "" && ![dict exists $taken $inst]} {
      lappend unit $inst
      dict set taken $inst 1
      set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}]
    }
    lappend units $unit
  }
  return $units
}

# Split units by x into a number of groups of nearly equal flop count
proc split_units {units count} {
  set keyed [lmap unit $units {list [lindex [[lindex $unit 0] getLocation] 0] $unit}]
  set total [llength [concat {*}$units]]
  set groups {}
  set group {}
  set filled 0
  foreach item [lsort -integer -index 0 $keyed] {
    set unit [lindex $item 1]
    lappend group $unit
    incr filled [llength $unit]
    if {[llength $groups] < $count - 1 && $filled >= $total * ([llength $groups] + 1) / double($count)} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

# Order units as a serpentine from north to south, one row at a time
proc serpentine {units row_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [list [expr {int($y / ($row_height * 1000.0))}] $x $unit]
  }
  set ordered {}
  set direction 1
  foreach row [lsort -integer -decreasing -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 $members]
    if {$direction < 0} { set members [lreverse $members] }
    foreach item $members { lappend ordered {*}[lindex $item 2] }
    set direction [expr {-$direction}]
  }
  return $ordered
}

# The net behind an input port: its buffer's output, else the port's own net
proc port_buffer_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# The output buffer's input pin that ends a chain, if the port has one
proc chain_sink {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

# Join a chain from its scan-in port through the flops to its scan-out port.
# Once the ports are buffered only instance pins are moved; before that the
# scan-out port itself is joined to the last flop, and a tie cell that the
# RTL's placeholder leaves without loads is removed.
proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set source [port_buffer_net [$block findBTerm $scan_in]]
  foreach inst $flops {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $source
    set source [[$inst findITerm Q] getNet]
  }

  set out_bterm [$block findBTerm $scan_out]
  set sink [chain_sink $out_bterm]
  if {$sink ne ""} {
    if {[$sink getNet] ne $source} {
      $sink disconnect
      $sink connect $source
    }
    return
  }

  set old [$out_bterm getNet]
  if {$old eq $source} return
  $out_bterm disconnect
  $out_bterm connect $source
  if {$old eq "NULL"} return
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
}

# Split the flops by clock, chains 0 to count-1 on clk and the last on
# ring_clk, and stitch each as a serpentine of its own part of the lane
proc stitch_lane_chains {count row_height} {
  set core_flops {}
  set ring_flops {}
  foreach inst [scan_flops] {
    switch [clock_root $inst] {
      clk { lappend core_flops $inst }
      ring_clk { lappend ring_flops $inst }
      default { error "stitch_lane_chains: [$inst getName] is on no lane clock" }
    }
  }
  set chain 0
  foreach group [split_units [chain_units $core_flops] $count] {
    set flops [serpentine $group $row_height]
    stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
  }
  set flops [serpentine [chain_units $ring_flops] $row_height]
  stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts "scan: chain $chain has [llength $flops] flops"
}

# Build a buffer tree for a net with thousands of loads (the scan enable and
# the test mode). Loads are split in halves across the longer side of their
# box until each group is small enough, and each group gets a buffer at its
# centre; the level above is then split the same way. Repair would chain
# buffers along such a net instead, and insert_buffer takes minutes for the
# few hundred buffers, so the tree is made in the database. Buffers and nets
# get names of their own, since a netlist cannot hold a cell and a wire of one
# name.
proc build_fanout_tree {net_name fanout buffer_cell} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $fanout} break
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $fanout} {
        lappend done $group
        continue
      }
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set index 0
    set master [[ord::get_db] findMaster $buffer_cell]
    foreach group $done {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
      }
      set buffer [odb::dbInst_create $block $master ${net_name}_buffer_${level}_$index]
      set output [odb::dbNet_create $block ${net_name}_tree_${level}_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load $group {
        set iterm [[lindex $load 2] findITerm [lindex $load 3]]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "fanout tree: $net_name level $level has $index buffers"
    incr level
  }
}

# Tile clock tree steps and reports, release 2.0

# Count the tree's buffers by master
proc report_clock_buffers {label} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    dict incr counts [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set kinds [lmap {master count} [lsort -stride 2 -index 0 $counts] {list $master $count}]
  puts "$label: $total clock buffers, [join [lmap kind $kinds {join $kind { }}] {, }]"
  return $total
}

# Spread of the top's own registers at each corner, and each lane's
# registers (pin arrival plus the view's insertion) and each SRAM clock pin
# against the top's mean
proc report_register_spread {label} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk ring_clk} {
    foreach corner $::corners {
      set values {}
      dict for {pin corners} [dict get $arrivals $clock] {
        if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e9}] }
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set earliest [tcl::mathfunc::min {*}$values]
      set latest [tcl::mathfunc::max {*}$values]
      set line [format "spread %s %s %s: top %d registers %.3f to %.3f ns, spread %.3f, mean %.3f;" $label $clock $corner \
        [llength $values] $earliest $latest [expr {$latest - $earliest}] $mean]
      set insertion [lane_insertion $clock $corner]
      foreach lane [instances_of $::lane_master] {
        set time [expr {[mean_arrival [list [$lane getName]/$clock] $corner] + $insertion}]
        append line [format " %s %+.3f" [$lane getName] [expr {$time - $mean}]]
      }
      if {$clock eq "clk"} {
        foreach bank [instances_of $::sram_master] {
          foreach pin {clk0 clk1} {
            set time [mean_arrival [list [$bank getName]/$pin] $corner]
            append line [format " %s/%s %+.3f" [regsub {\.u_sram$} [$bank getName] {}] $pin [expr {$time - $mean}]]
          }
        }
      }
      puts $line
    }
  }
}

# Count the pins over the slew, capacitance and fanout limits that the tool
# checks, which leave out the clock-path limit
proc slew_violations {label report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set slew [sta::max_slew_violation_count]
  puts "$label: $slew slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
  return $slew
}

# The clock-path slew limit of the release 2.0 constraints, in ns
proc clock_path_limit {} {
  set file [open $::clock_sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> limit]} {
    error "no clock-path slew limit in $::clock_sdc"
  }
  return $limit
}

# Clock network pins over the clock-path limit, worst first, as pairs of
# slew and pin. The tool's own slew check leaves that limit out.
proc clock_pins_over {limit} {
  set over {}
  set pins 0
  foreach pin [get_pins */*] {
    if {![sta::is_clock $pin]} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend over [list $slew $pin] }
  }
  if {!$pins} { error "no clock network pin found" }
  return [lsort -real -decreasing -index 0 $over]
}

# Report the clock network pins over the clock-path limit
proc clock_path_slew {label} {
  set limit [clock_path_limit]
  set over [clock_pins_over $limit]
  puts [format "%s: %d clock network pins over the %.2f ns clock-path limit" $label [llength $over] $limit]
  foreach entry [lrange $over 0 9] {
    puts [format "%s: clock pin %s at %.3f ns" $label [get_full_name [lindex $entry 1]] [lindex $entry 0]]
  }
  return [llength $over]
}

# Split each tree net with a pin over the clock-path limit. Its loads are
# halved across the net's longer side, and the half farther from the
# driver moves to a copy of the driver at its centre, fed from the
# driver's own input, so that those loads keep their depth in the tree. A
# net with one load, or whose driver is not a buffer, is reported and left.
proc split_slow_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach entry [clock_pins_over [clock_path_limit]] {
    set net [sta::sta_to_db_net [get_nets -of_objects [lindex $entry 1]]]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set added 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [[$driver getInst] findITerm A]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$source eq "NULL" || [llength $loads] < 2} {
      puts "split: $name left as it is, [llength $loads] loads on [[$driver getInst] getName]"
      continue
    }
    set points [lmap iterm $loads {pin_xy $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -index 1 [lmap iterm $loads point $points {list $iterm [lindex $point $axis]}]]
    set half [expr {[llength $order] / 2}]
    set first [lrange $order 0 $half-1]
    set second [lrange $order $half end]
    set driver_at [lindex [pin_xy $driver] $axis]
    set first_at [expr {[tcl::mathop::+ {*}[lmap item $first {lindex $item 1}]] / [llength $first]}]
    set second_at [expr {[tcl::mathop::+ {*}[lmap item $second {lindex $item 1}]] / [llength $second]}]
    set far [lmap item [expr {abs($first_at - $driver_at) > abs($second_at - $driver_at) ? $first : $second}] {lindex $item 0}]

    set far_points [lmap iterm $far {pin_xy $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $far_points {lindex $point 0}]] / [llength $far_points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $far_points {lindex $point 1}]] / [llength $far_points]}]
    # Number the copy when the net was split before
    set copy_name split_$name
    for {set index 1} {[$block findNet $copy_name] ne "NULL"} {incr index} { set copy_name split_${name}_$index }
    set copy_net [new_clock_net $copy_name]
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_$copy_name]
    [$copy findITerm A] connect [$source getNet]
    [$copy findITerm X] connect $copy_net
    $copy setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $copy setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "split: %s, %d of its %d loads on a copy of %s at (%.1f, %.1f)" \
      $name [llength $far] [llength $loads] [[$driver getInst] getName] $x $y]
    incr added
  }
  return $added
}

# The gate or region root buffer above a clock tree cell, which names the
# tree that the cell belongs to
proc tree_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [regexp {^clkbuf_(clk|ring_clk)_} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]
}

# A clock buffer or inverter that drives a net, unlike the tree builder's
# dummy loads (clkload*), whose outputs are open
proc is_tree_cell {inst} {
  if {![is_clock_buffer $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
  }
  return 0
}

# Give the sinks of each long tree net a place at the depth of their tree's
# leaves. The tree builder hangs registers that it cannot cluster straight
# on its nets, and a group buffer at a fixed place moved them off by a
# whole stage: on an inner net (one that also drives tree buffers) a group
# buffer with one or two registers came 0.2 to 0.4 ns before the region's
# leaves at ss, and below a leaf net a group added a stage and came 0.3 to
# 0.45 ns after them. So each register on an inner net joins the nearest
# leaf net of its own tree within reach, and the groups of a leaf net hang
# beside its driver, on the driver's own input, in place of the driver. A
# register with no leaf in reach, an SRAM clock pin and the sinks of a
# clock gate's net are grouped as before.
proc group_long_net_sinks {max_span group_span reach master} {
  set block [ord::get_db_block]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set points {}
    set inner 0
    foreach iterm [$net getITerms] {
      lappend points [pin_xy $iterm]
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set inner 1
      } elseif {![is_clock_buffer $inst] && [[$inst getMaster] getName] ne $::lane_master} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks] || [span $points] <= $max_span} continue
    lappend long [list $net $sinks $inner]
  }

  # Leaf nets of each tree, with their drivers' places and loads
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || [string match clkbuf_bound_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[is_tree_cell [$iterm getInst]]} { incr buffers }
    }
    if {$buffers || !$loads} continue
    if {[span [lmap iterm [$net getITerms] {pin_xy $iterm}]] > $max_span} continue
    dict lappend leaves [tree_of $inst] [list $net {*}[pin_xy $output]]
  }

  set joined 0
  set grouped 0
  set replaced 0
  foreach entry $long {
    lassign $entry net sinks inner
    set driver_pin [$net getFirstOutput]
    if {$driver_pin eq "NULL"} {
      puts "group: [$net getName] has no driver, left as it is"
      continue
    }
    set driver [$driver_pin getInst]
    set tree [tree_of $driver]
    set rest {}
    if {$inner} {
      foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock] || ![dict exists $leaves $tree]} {
          lappend rest $iterm
          continue
        }
        lassign [pin_xy $iterm] x y
        set best ""
        set best_distance $reach
        foreach leaf [dict get $leaves $tree] {
          lassign $leaf leaf_net leaf_x leaf_y
          set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
          if {$distance <= $best_distance} {
            set best $leaf_net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          lappend rest $iterm
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr joined
      }
      set parent $net
    } else {
      set rest $sinks
      set parent $net
      if {[is_clock_buffer $driver] && [$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
        set parent [[$driver findITerm A] getNet]
      }
    }
    if {![llength $rest]} {
      puts [format "group: %s, %d sinks joined leaf nets" [$net getName] [llength $sinks]]
      continue
    }

    set groups [split_sinks $rest $group_span]
    foreach group $groups {
      set points [lmap iterm $group {pin_xy $iterm}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set name bound_[$net getName]_$grouped
      set group_net [new_clock_net $name]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $group_net
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      incr grouped
    }

    # Take out a leaf driver that its groups replaced
    set left 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr left } }
    if {$parent ne $net && !$left} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr replaced
    }
    puts [format "group: %s, %d of %d sinks in %d groups on %s" [expr {$parent ne $net ? "leaf net" : "inner net"}] \
      [llength $rest] [llength $sinks] [llength $groups] [$parent getName]]
  }
  puts "group: $joined sinks joined leaf nets, $grouped group buffers, $replaced leaf drivers replaced"
  return $grouped
}

# Delay each subtree that comes early against its siblings
# The tree builder balances its trees on placement estimates. On the
# router's wires the channel's tree came apart by 0.3 ns at ss, since its
# inner nets to the bank gaps are longer than the rest. For every tree net
# the registers below each of its tree buffers are averaged at the corner,
# through clock gates, and a buffer goes in front of each child whose
# registers come more than tolerance before the latest sibling's. Once a
# subtree is delayed, the nets below it wait for the next pass. Nothing is
# done once the clock's registers spread no more than target, since each
# pass delays the latest region and every other region's chain follows it.
proc balance_subtrees {clock corner tolerance target master} {
  set block [ord::get_db_block]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $registers $clock]} { return 0 }
  set times {}
  dict for {pin corners} [dict get $registers $clock] {
    if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
  }
  set spread [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}]
  if {$spread <= $target} {
    puts [format "subtree: %s spreads %.3f ns at %s, within %.2f ns" $clock $spread $corner $target]
    return 0
  }
  set sums {}
  set counts {}
  set depths {}
  dict for {pin corners} [dict get $registers $clock] {
    if {![dict exists $corners $corner]} continue
    set time [expr {[dict get $corners $corner] * 1e9}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[is_clock_buffer $inst]} {
        lappend path [$inst getName]
        set sum [expr {[dict exists $sums [$inst getName]] ? [dict get $sums [$inst getName]] : 0.0}]
        dict set sums [$inst getName] [expr {$sum + $time}]
        dict incr counts [$inst getName]
        if {[regexp "^clkbuf_${clock}_" [$inst getName]]} break
        set input [$inst findITerm A]
      } else {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    set length [llength $path]
    foreach name $path {
      incr length -1
      dict set depths $name $length
    }
  }

  # Children of each tree net, shallowest nets first
  set parents {}
  dict for {name count} $counts {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $counts [[$driver getInst] getName]]} continue
    dict lappend parents [[$driver getInst] getName] [list $name [expr {[dict get $sums $name] / $count}]]
  }
  set order [lsort -integer -index 1 [lmap parent [dict keys $parents] {list $parent [dict get $depths $parent]}]]

  set held {}
  set added 0
  foreach entry $order {
    set parent [lindex $entry 0]
    set above [parent_of $parent]
    while {$above ne "" && ![dict exists $held $above]} { set above [parent_of $above] }
    if {[dict exists $held $parent] || $above ne ""} continue
    set children [dict get $parents $parent]
    if {[llength $children] < 2} continue
    set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    foreach child $children {
      lassign $child name mean
      if {$latest - $mean <= $tolerance} continue
      set inst [$block findInst $name]
      set index 0
      while {[$block findInst clkbuf_subtree_$index] ne "NULL"} { incr index }
      set net [new_clock_net subtree_$index]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_subtree_$index]
      set input [$inst findITerm A]
      set parent_net [$input getNet]
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $parent_net
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      dict set held $name 1
      puts [format "subtree: %s %s at %.3f ns, %.3f before its latest sibling, delayed" $clock $name $mean [expr {$latest - $mean}]]
      incr added
    }
  }

  return $added
}

# The clock buffer above a tree cell, through clock gates, or none at the
# region root
proc parent_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[regexp {^clkbuf_(clk|ring_clk)_} $name]} { return "" }
  for {set depth 0} {$depth < 8} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[is_clock_buffer $inst]} { return [$inst getName] }
  }
  return ""
}

# Delay each branch of a routed tree until its registers meet the lanes'
# registers, as balance_branches does, and move the antenna diodes of each
# region root's input net onto the chain's new last net with the root. The
# diodes sit at the root, 0.5 to 1.5 mm from the hub, and left on the old
# net they kept its whole wire: one stage for a 0.26 ns gap delayed the
# north write strip by 0.64 ns at ss.
proc balance_routed_branches {clock corner stage_delay} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_${clock}_(.+)\$" [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set before [$inst getName] [$input getNet] }
  }
  set added [balance_branches $clock $corner $stage_delay]
  set moved 0
  dict for {name net} $before {
    set input [[$block findInst $name] findITerm A]
    if {[$input getNet] eq $net} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
      $iterm disconnect
      $iterm connect [$input getNet]
      incr moved
    }
  }
  puts "balance: $clock, $added stages, $moved diodes moved to the roots' new nets"
  return $added
}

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
    set copy_net [new_clock_net split_$name]
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_split_$name]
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

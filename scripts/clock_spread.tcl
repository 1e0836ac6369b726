# Clock arrival spread

# Leave the clock ports undriven, so that every arrival counts from an ideal
# edge at the clock pin. The tile drives a lane's clock pins from its own
# tree, and the lane's timing view is written in the same way.
set tool clock_spread
set clock_port_drivers 0
source [file join [file dirname [info script]] clock_inputs.tcl]

set level_limit [dict get {lane 0.40 tile 0.50} $level]
set limits [dict create clk [setting CLOCK_SPREAD_LIMIT $level_limit] ring_clk [setting CLOCK_RING_SPREAD_LIMIT $level_limit]]

# Rising arrival of each clock at a pin in ns
# A pin's arrival is taken midway between its early and late times, as the
# SDC's port budgets take it, and counts from the clock edge that causes it.
proc rise_arrivals {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $clock [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    }
    $paths finish
  }
  dict map {clock values} $times { expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2} }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Gather the arrivals at the standard-cell registers and clock gates
progress "timing"
sta::worst_slack_cmd max
set registers {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {![is_standard [cell_name [$pin instance]]]} continue
  set times [rise_arrivals $pin]
  if {![dict size $times]} { lappend unclocked [get_full_name $pin] }
  dict for {clock time} $times { dict lappend registers $clock [list $time [get_full_name $pin]] }
}
set gates {}
foreach instance [sta::network_leaf_instances] {
  if {![string match sky130_fd_sc_hd__*dlclkp_* [cell_name $instance]]} continue
  dict for {clock time} [rise_arrivals [instance_pin $instance CLK]] { dict lappend gates $clock $time }
}
set idle [lmap clock [all_clocks] { if {[dict exists $registers [get_name $clock]]} continue; get_name $clock }]
verdict registers [expr {![llength $unclocked] && ![llength $idle]}] \
  "[join [lmap {clock entries} $registers {list $clock [llength $entries]}] {, }] registers, [llength $unclocked] with no clock[expr {[llength $unclocked] ? " (first [first $unclocked])" : ""}][expr {[llength $idle] ? ", no register on [join $idle {, }]" : ""}]"

# Judge each clock's spread
set summary {}
set tables {}
set means {}
foreach clock [lsort [dict keys $registers]] {
  set entries [lsort -real -index 0 [dict get $registers $clock]]
  lassign [lindex $entries 0] least earliest
  lassign [lindex $entries end] most latest
  set average [mean [lmap entry $entries {lindex $entry 0}]]
  dict set means $clock $average
  set spread [expr {$most - $least}]
  set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : $level_limit}]
  set passed [expr {$spread <= $limit + 1e-6}]
  verdict spread_$clock $passed [format "%d registers, least %.3f mean %.3f most %.3f ns, spread %.3f ns against %.3f ns, earliest %s, latest %s" \
    [llength $entries] $least $average $most $spread $limit $earliest $latest]
  lappend summary [format "%s %s %s %s registers %d least %.3f mean %.3f most %.3f spread %.3f limit %.3f %s earliest %s latest %s" \
    $level $mode $corner $clock [llength $entries] $least $average $most $spread $limit [expr {$passed ? "PASS" : "FAIL"}] $earliest $latest]
  if {[dict exists $gates $clock]} {
    set times [dict get $gates $clock]
    set gate_line [format "%s gates %d least %.3f mean %.3f most %.3f" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    progress $gate_line
    lappend summary "$level $mode $corner $gate_line"
  }
  dict lappend tables "Earliest and latest registers of $clock (ns)" \
    {*}[lmap entry [concat [lrange $entries 0 4] [lrange $entries end-4 end]] { format "%8.3f  %s" {*}$entry }]
}

# Compare the lanes' registers with the top's at the tile
# A lane's registers are taken at its clock pin's arrival plus the lane's own
# mean insertion, which the lane's run of this script measured at this corner.
if {$level eq "tile"} {
  set lanes {}
  set banks {}
  foreach instance [sta::network_leaf_instances] {
    switch -- [cell_name $instance] {
      edt_lane { dict set lanes [get_full_name $instance] $instance }
      sky130_sram_2kbyte_1rw1r_32x512_8 { dict set banks [get_full_name $instance] $instance }
    }
  }
  verdict instances [expr {[dict size $lanes] == 4 && [dict size $banks] == 4}] \
    "[dict size $lanes] lanes ([join [lsort [dict keys $lanes]] {, }]), [dict size $banks] SRAMs ([join [lsort [dict keys $banks]] {, }])"

  # Read the lanes' insertion
  set lane_summary [setting CLOCK_LANE_SUMMARY build/clock_checks/lane/spread.txt]
  set insertion {}
  if {[file readable $lane_summary]} {
    set file [open $lane_summary]
    foreach line [split [read $file] \n] {
      if {[regexp "^lane func $corner (\\S+) registers \\d+ least \\S+ mean (\\S+) " $line -> clock time]} { dict set insertion $clock $time }
    }
    close $file
  }
  verdict lane_summary [expr {[dict exists $insertion clk] && [dict exists $insertion ring_clk]}] \
    "$lane_summary gives [expr {[dict size $insertion] ? [join [lmap {clock time} $insertion {format "%s %.3f ns" $clock $time}] {, }] : "no lane insertion"}] at $corner"

  # Judge each lane's offset against the top's registers
  set bound [setting CLOCK_OFFSET_LIMIT 0.30]
  set lines {}
  foreach name [lsort [dict keys $lanes]] {
    set instance [dict get $lanes $name]
    set faults {}
    set found {}
    foreach port {clk ring_clk} {
      set pin [instance_pin $instance $port]
      if {$pin eq "" || ![dict size [set times [rise_arrivals $pin]]]} { lappend faults "no clock at $name/$port"; continue }
      dict for {clock time} $times {
        if {![dict exists $insertion $port] || ![dict exists $means $clock]} { lappend faults "no reference for $port"; continue }
        set estimate [expr {$time + [dict get $insertion $port]}]
        set offset [expr {$estimate - [dict get $means $clock]}]
        set passed [expr {abs($offset) <= $bound + 1e-6}]
        if {!$passed} { lappend faults "$port over the bound" }
        lappend found [format "%s pin %.3f registers %.3f offset %+.3f" $port $time $estimate $offset]
        set line [format "%s %s %s %s %s/%s arrival %.3f registers %.3f offset %+.3f bound %.3f %s" $level $mode $corner $clock \
          $name $port $time $estimate $offset $bound [expr {$passed ? "PASS" : "FAIL"}]]
        lappend summary $line
        lappend lines $line
      }
    }
    verdict offset_$name [expr {![llength $faults]}] \
      "[join $found {, }] ns against the top's mean, bound $bound ns[expr {[llength $faults] ? ", [join $faults {; }]" : ""}]"
  }

  # Report the SRAM clock pins
  foreach name [lsort [dict keys $banks]] {
    foreach port {clk0 clk1} {
      dict for {clock time} [rise_arrivals [instance_pin [dict get $banks $name] $port]] {
        set line [format "%s %s/%s arrival %.3f" $clock $name $port $time]
        progress $line
        lappend summary "$level $mode $corner $line"
        lappend lines $line
      }
    }
  }
  dict set tables "Lane and SRAM clock pins (ns)" $lines
}

# Write the report and the summary
write_report "Clock arrival spread" $tables
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
progress [expr {$failed ? "FAIL" : "PASS"}]
exit $failed

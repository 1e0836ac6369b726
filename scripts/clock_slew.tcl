# Clock-path slew

set tool clock_slew
set clock_port_drivers 1
source [file join [file dirname [info script]] clock_inputs.tcl]

# Kind of a standard cell's input on a clock net, and the outputs that the
# clock passes on to
proc kind_of {cell port} {
  if {[info exists ::kind_cache($cell/$port)]} { return $::kind_cache($cell/$port) }
  set library_cell [get_lib_cells */$cell]
  set clocks_cell 0
  set outputs {}
  foreach arcs [$library_cell timing_arc_sets] {
    if {[[$arcs from] name] ne $port} continue
    switch -- [$arcs role] {
      combinational { lappend outputs [[$arcs to] name] }
      "Reg Clk to Q" - "Latch En to Q" { set clocks_cell 1 }
    }
  }
  set outputs [lsort -unique $outputs]
  if {$clocks_cell} {
    set kind register
  } elseif {![llength $outputs]} {
    set kind other
  } elseif {[string match *dlclkp_* $cell]} {
    set kind gate
  } elseif {[$library_cell is_buffer] || [$library_cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  set ::kind_cache($cell/$port) [list $kind $outputs]
}

# Walk a clock's network from its source pins and give each pin its kind
# The walk passes through standard cells only, and stops at every register,
# macro and other load, such as an antenna diode.
proc walk {clock} {
  set found {}
  set queue {}
  foreach pin [$clock sources] {
    dict set found $pin source
    lappend queue $pin
  }
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [dict exists $found $pin]} continue
      if {[$pin is_top_level_port]} {
        dict set found $pin port
        continue
      }
      if {![$pin is_leaf]} continue
      set instance [$pin instance]
      set cell [cell_name $instance]
      if {$cell eq ""} {
        dict set found $pin unlinked
      } elseif {![is_standard $cell]} {
        dict set found $pin macro
      } else {
        lassign [kind_of $cell [$pin port_name]] kind outputs
        dict set found $pin $kind
        foreach port $outputs {
          set output [instance_pin $instance $port]
          if {$output eq "" || [dict exists $found $output]} continue
          dict set found $output $kind
          lappend queue $output
        }
      }
    }
    $pins finish
  }
  return $found
}

# Trace every clock and read the slew at each pin
progress "tracing the clock networks"
set networks {}
set reached {}
set unread {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  dict for {pin kind} [walk $clock] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
      lappend unread "[get_full_name $pin] ($name)"
      set slew 0.0
    }
    lappend pins [list $slew [get_full_name $pin] $kind]
    dict set reached $pin 1
  }
  dict set networks $name [lsort -real -decreasing -index 0 $pins]
}

# Check that the walk reached every register and macro clock pin
set untraced {}
foreach pin [sta::all_registers -clock_pins] {
  if {![dict exists $reached $pin]} { lappend untraced [get_full_name $pin] }
}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || [is_standard [$cell name]]} continue
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock] && ![dict exists $reached $pin]} { lappend untraced [get_full_name $pin] }
  }
  $pins finish
}
set counts {}
set sinkless {}
dict for {name pins} $networks {
  set kinds [lmap entry $pins {lindex $entry 2}]
  set sinks [expr {[llength [lsearch -all $kinds register]] + [llength [lsearch -all $kinds macro]]}]
  if {!$sinks} { lappend sinkless $name }
  set tally {}
  foreach kind $kinds { dict incr tally $kind }
  lappend counts "$name [llength $pins] pins ([join [lmap {kind count} [lsort -stride 2 $tally] {list $count $kind}] {, }])"
}
verdict network [expr {![llength $untraced] && ![llength $unread] && ![llength $sinkless] && [dict size $networks]}] \
  "[join $counts {; }], [llength $untraced] register or macro clock pins off every network[expr {[llength $untraced] ? " (first [first $untraced])" : ""}], [llength $unread] pins with no slew[expr {[llength $unread] ? " (first [first $unread])" : ""}][expr {[llength $sinkless] ? ", no sink on [join $sinkless {, }]" : ""}]"

# Take each clock's limit from the SDC, or from CLOCK_SLEW_LIMIT where it is set
set override [setting CLOCK_SLEW_LIMIT ""]
set limits {}
set unlimited {}
foreach name [dict keys $networks] {
  if {$override ne ""} {
    dict set limits $name $override
  } elseif {[dict exists $clock_path_limits $name]} {
    dict set limits $name [dict get $clock_path_limits $name]
  } else {
    lappend unlimited $name
  }
}
set limit_source [expr {$override ne "" ? "CLOCK_SLEW_LIMIT" : "set_max_transition -clock_path"}]
verdict limit [expr {![llength $unlimited]}] \
  "[join [concat [lmap {name value} $limits {format "%s %.3f ns" $name $value}] [lmap name $unlimited {list $name none}]] {, }] from $limit_source"

# Judge every pin against its clock's limit
set summary {}
set tables {}
set over_all {}
set worsts {}
dict for {name pins} $networks {
  lassign [lindex $pins 0] worst worst_pin worst_kind
  lappend worsts [list $worst $worst_pin $name]
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  set over {}
  if {$limit ne ""} { set over [lmap entry $pins { if {[lindex $entry 0] <= $limit + 1e-6} break; set entry }] }
  lappend over_all {*}[lmap entry $over {format "%s %s %.3f ns (%s)" $name [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}]
  set word [expr {$limit ne "" && ![llength $over] ? "PASS" : "FAIL"}]
  set limit_text [if {$limit eq ""} { list none } { format %.3f $limit }]
  lappend summary [format "%s %s %s %s pins %d worst %.3f at %s (%s) limit %s over %d %s" $level $mode $corner $name [llength $pins] \
    $worst $worst_pin $worst_kind $limit_text [llength $over] $word]
  dict set tables "Worst pins of $name (ns)" [lmap entry [lrange $pins 0 19] { format "%8.3f  %-9s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] }]
  if {[llength $over]} { dict set tables "Pins of $name over $limit_text ns" [lmap entry $over { format "%8.3f  %-9s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] }] }
}
lassign [lindex [lsort -real -decreasing -index 0 [concat $worsts {{0.0 none none}}]] 0] worst worst_pin worst_clock
verdict slew [expr {![llength $over_all] && ![llength $unlimited] && [llength $worsts]}] \
  "worst [format %.3f $worst] ns at $worst_pin on $worst_clock, [llength $over_all] pins over[expr {[llength $over_all] ? ", first [first $over_all]" : ""}]"

# Write every pin, the report and the summary
set file [open $out/pins.txt w]
dict for {name pins} $networks {
  foreach entry $pins { puts $file [format "%-9s %8.3f  %-9s %s" $name [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]] }
}
close $file
write_report "Clock-path slew" $tables
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
progress [expr {$failed ? "FAIL" : "PASS"}]
exit $failed

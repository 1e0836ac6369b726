# Flat timing of the tile and its lanes

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/summary.txt $out/report.txt $out/budgets.txt
set session "$mode $corner"
set results {}
set failed 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Record one check's verdict, print it and keep it for the report
proc verdict {name passed detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set ::failed 1 }
  lappend ::results [list $name $word $detail]
  puts "flat_timing: $::session $name $word $detail"
}

proc progress {text} { puts "flat_timing: $::session $text" }
source [file join [file dirname [info script]] annotation.tcl]

# Locate the inputs
set lane_dir [setting FLAT_LANE build/signoff/edt_lane]
set tile_dir [setting FLAT_TILE build/signoff/edt_tile]
set inputs [list \
  kit_liberty [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  sram_liberty [setting FLAT_SRAM_LIB build/edt_tile/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] \
  lane_netlist [setting FLAT_LANE_NETLIST $lane_dir/layout/final.v] \
  tile_netlist [setting FLAT_TILE_NETLIST $tile_dir/layout/final.v] \
  lane_spef [setting FLAT_LANE_SPEF $lane_dir/parasitics/$corner.spef] \
  tile_spef [setting FLAT_TILE_SPEF $tile_dir/parasitics/$corner.spef] \
  tile_sdc [setting FLAT_TILE_SDC constraints/edt_tile_$mode.sdc] \
  lane_sdc [setting FLAT_LANE_SDC constraints/edt_lane_$mode.sdc]]
set missing {}
dict for {role path} $inputs {
  progress "input $role $path"
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} { lappend missing $path }
}
verdict files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "all [dict size $inputs] inputs present"}]
if {[llength $missing]} { exit 1 }

sta::set_thread_count 1

# Read the libraries
progress "reading Liberty"
read_liberty [dict get $inputs kit_liberty]
read_liberty [dict get $inputs sram_liberty]

# Read and link both levels
progress "reading netlists"
read_verilog [dict get $inputs lane_netlist]
read_verilog [dict get $inputs tile_netlist]
link_design edt_tile
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set unlinked {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])" }
}
foreach name $lane_instances {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || [get_property $instance ref_name] ne "edt_lane" || [$instance is_leaf]} {
    lappend unlinked "$name (no linked edt_lane)"
  }
}
verdict link [expr {![llength $unlinked]}] [expr {[llength $unlinked] ? "[llength $unlinked] unlinked, first [join [lrange $unlinked 0 4] {, }]" : "$leaf_count leaf instances, all with a Liberty cell"}]

# Read the extracted parasitics, the tile's first
# A lane's SPEF joins its port nets to the tile's nets on the same wire, and
# reading the tile's SPEF afterwards would drop those parts again.
proc read_parasitics {} {
  progress "reading SPEF"
  sta::redirect_string_begin
  read_spef [dict get $::inputs tile_spef]
  foreach name $::lane_instances {
    read_spef -path $name [dict get $::inputs lane_spef]
  }
  return [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
}
set warnings [read_parasitics]
verdict spef_read [expr {![llength $warnings]}] \
  "[llength $warnings] warnings[expr {[llength $warnings] ? ", first [join [lrange $warnings 0 2] {; }]" : ""}]"

# Read the tile's constraints with the tree built, so that clocks are propagated
# The tile's sign-off counts only the top's standard-cell registers in
# the mean clock arrival of its port budgets, since it sees each lane and
# SRAM through a timing view. Hide the lane registers and the SRAMs from
# at_mean_arrival while the SDC is read, so that the reference is the same.
progress "reading [dict get $inputs tile_sdc]"
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap pin [::sta::all_registers_flat {*}$args] {
    set cell [[$pin instance] liberty_cell]
    if {[string match u_lane* [get_full_name $pin]] || $cell eq "NULL" || ![string match sky130_fd_sc_hd__* [$cell name]]} continue
    set pin
  }
}
sta::redirect_string_begin
read_sdc [dict get $inputs tile_sdc]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
verdict tile_sdc [expr {![llength $warnings]}] \
  "[llength $warnings] warnings[expr {[llength $warnings] ? ", first [join [lrange $warnings 0 2] {; }]" : ""}]"

# Read the parasitics again, because OpenSTA times a port load that is set
# after them wrongly until they are read again, and the tile SDC sets its
# port loads.
read_parasitics

# Read the lane SDC's budgets and exceptions
# The file is evaluated in a safe interpreter in which the SDC commands only
# record their arguments, so the budgets are taken from the lane SDC itself.
set reader [interp create -safe]
foreach kind {ports cells pins clocks} {
  $reader eval [list proc get_$kind {args} "lmap name \[lindex \$args end\] { list $kind \$name }"]
}
$reader eval {
  proc all_clocks {} { list {clocks *} }
  proc at_mean_arrival {clock} { list -clock $clock }
  proc source {args} {}
}
set lane_sdc [dict create clocks {} delays {} constant {} exceptions {} uncertainty {} other {}]
proc record {kind args} { dict lappend ::lane_sdc $kind $args; return "" }
foreach {command kind} {create_clock clocks set_input_delay delays set_output_delay delays set_case_analysis constant
                        set_max_delay exceptions set_false_path exceptions set_clock_uncertainty uncertainty} {
  $reader alias $command record $kind $command
}
$reader alias unknown record other
$reader invokehidden source [dict get $inputs lane_sdc]
interp delete $reader
progress "lane SDC: [llength [dict get $lane_sdc delays]] port delays, [llength [dict get $lane_sdc exceptions]] exceptions"

# Stop on any lane SDC command that the flat run does not carry over. The
# lane's derates, drivers, loads and limits are the tile's as well.
set lane_faults {}
set carried {set_timing_derate set_driving_cell set_load set_max_transition set_max_fanout set_max_capacitance
             all_inputs all_outputs current_design}
foreach entry [dict get $lane_sdc other] {
  if {[lindex $entry 0] ni $carried} { lappend lane_faults "[lindex $entry 0] is not carried into the flat run" }
}

# Check that the lane's clocks have the tile's periods
foreach entry [dict get $lane_sdc clocks] {
  set words [lassign $entry command]
  set name [lindex $words [lsearch -exact $words -name]+1]
  set period [lindex $words [lsearch -exact $words -period]+1]
  set clock [get_clocks -quiet $name]
  if {![llength $clock] || abs([get_property $clock period] - $period) > 1e-6} {
    lappend lane_faults "lane clock $name of $period ns has no match in the tile SDC"
  }
}

# Apply the lane's exceptions to each instance
# The tile SDC names only the top's cells, and the lane's handshake
# exceptions would otherwise be lost in the flat design. Exceptions from
# lane ports are left to the tile, where those ports are tied or timed.
proc is_objects {word} {
  if {![llength $word]} { return 0 }
  foreach object $word {
    if {[llength $object] != 2 || [lindex $object 0] ni {ports cells pins clocks}} { return 0 }
  }
  return 1
}
set applied 0
foreach exception [dict get $lane_sdc exceptions] {
  set words [lassign $exception command]
  set from_port 0
  foreach word $words {
    if {[is_objects $word] && [lindex $word 0 0] eq "ports"} { set from_port 1 }
  }
  if {$from_port} continue
  foreach name $lane_instances {
    set arguments {}
    foreach word $words {
      if {![is_objects $word]} { lappend arguments $word; continue }
      set objects {}
      foreach object $word {
        lassign $object kind pattern
        if {$kind eq "clocks"} {
          lappend objects {*}[get_clocks $pattern]
        } else {
          set found [get_$kind -quiet $name/$pattern]
          if {![llength $found]} { lappend lane_faults "$command matches nothing at $name/$pattern" }
          lappend objects {*}$found
        }
      }
      lappend arguments $objects
    }
    $command {*}$arguments
    incr applied
  }
}
verdict lane_sdc [expr {![llength $lane_faults]}] \
  "$applied exceptions applied over [llength $lane_instances] instances[expr {[llength $lane_faults] ? ", [join $lane_faults {; }]" : ""}]"

# Check the parasitic annotation
progress "checking annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
check_annotation $annotation

# Report setup and hold
progress "timing"
set summary {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    verdict $check 0 "no timed path"
    continue
  }
  dict set summary $check [list [ns $worst] [ns $total]]
  verdict $check [expr {$worst >= 0}] "wns [ns $worst] ns, tns [ns $total] ns"
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout input_pins} -digits 3 > $out/$check.rpt
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end -digits 3
  dict set summary ${check}_ends [sta::redirect_string_end]
}

# Compare the tile SDC's port reference with the mean over all registers
set latencies [::clock_arrival::latencies]
set reference {}
foreach clock {clk ring_clk} {
  set all {}
  set top {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [lindex [dict values $corners] 0]
    lappend all $time
    set cell [[$pin instance] liberty_cell]
    if {![string match u_lane* [get_full_name $pin]] && [string match sky130_fd_sc_hd__* [$cell name]]} { lappend top $time }
  }
  set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set mean_top [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  lappend reference "$clock mean clock arrival [ns $mean_top] ns over the top's [llength $top] registers (the tile SDC's reference), [ns $mean_all] ns over all [llength $all]"
}

# Check the lane port budgets in all four instances
progress "lane port budgets"
sta::find_requireds
source [file join [file dirname [info script]] lane_budgets.tcl]

# Write the report and the summary
set report [open $out/report.txt w]
puts $report "Flat timing of edt_tile with four edt_lane instances, $mode mode at $corner\n"
puts $report "Inputs"
dict for {role path} $inputs { puts $report [format "  %-14s %s" $role $path] }
puts $report "\nChecks"
foreach result $results { puts $report [format "  %-16s %s  %s" {*}$result] }
puts $report "\nClock reference"
foreach line $reference { puts $report "  $line" }
puts $report "\nLane port budgets, worst pin per instance and clock (margin in ns)"
puts $report $budget_table
foreach check {setup hold} {
  if {[dict exists $summary ${check}_ends]} { puts $report "\nWorst $check endpoints\n[dict get $summary ${check}_ends]" }
}
close $report

set lines [open $out/summary.txt w]
set tile_line [format "%-6s %-13s %-8s" $mode $corner tile]
foreach check {setup hold} {
  append tile_line [expr {[dict exists $summary $check] ? [format " %s_wns %s tns %s" $check {*}[dict get $summary $check]] : " $check none"}]
}
puts $lines "$tile_line [expr {$failed ? "FAIL" : "PASS"}]"
foreach line $budget_lines { puts $lines $line }
close $lines

progress [expr {$failed ? "FAIL" : "PASS"}]
exit $failed

# Hand-off timing views read back

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set session "$level $mode $corner"
set failed 0
sta::set_thread_count 1

proc verdict {item passed detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set ::failed 1 }
  puts "handoff_check: $::session $item $word $detail"
}

proc progress {text} { puts "handoff_check: $::session $text" }
source [file join [file dirname [info script]] annotation.tcl]

# Run a command, and fail the item on any warning it prints
proc quiet {item command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {$status} { lappend warnings "error: $result" }
  verdict $item [expr {![llength $warnings]}] \
    "[llength $warnings] warnings[expr {[llength $warnings] ? ", first [join [lrange $warnings 0 2] {; }]" : ""}]"
  return [expr {!$status}]
}

# Locate the inputs
set kit_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
switch $level {
  edt_lane {
    set inputs [list $kit_liberty $views/edt_lane.v $views/edt_lane_$corner.spef $views/edt_lane_$mode.sdc]
  }
  edt_tile {
    set inputs [list $kit_liberty $::env(CHECK_SRAM_LIB) $views/edt_lane_${mode}_$corner.lib \
      $views/edt_tile.v $views/edt_tile_$corner.spef $views/edt_tile_$mode.sdc]
  }
  chip {
    set inputs [list $views/edt_tile_${mode}_$corner.lib $::env(CHECK_CHIP_NETLIST)]
  }
  default { error "check_handoff_timing: no level $level" }
}
set missing {}
foreach path $inputs {
  progress "input $path"
  if {![file isfile $path] || [file size $path] == 0} { lappend missing $path }
}
verdict files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $inputs] inputs present"}]
if {[llength $missing]} { exit 1 }

# Read the Liberty and link the netlist
foreach path [lsearch -all -inline -glob $inputs *.lib] {
  quiet liberty:[file tail $path] [list read_liberty $path]
}
set netlist [lsearch -inline -glob $inputs *.v]
quiet netlist:[file tail $netlist] [list read_verilog $netlist]
set top [expr {$level eq "chip" ? "chip" : $level}]
if {![quiet link [list link_design $top]]} { exit 1 }
set unlinked {}
set leaves 0
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
verdict cells [expr {![llength $unlinked]}] \
  "$leaves leaf instances, [llength $unlinked] without a Liberty cell[expr {[llength $unlinked] ? ", first [join [lrange $unlinked 0 4] {, }]" : ""}]"

# Time the tile's copies by its views, with the ring and chains closed between them
if {$level eq "chip"} {
  set period [expr {$mode eq "func" ? 12.0 : 40.0}]
  set constant [expr {$mode eq "func" ? 0 : 1}]
  set chip_constraints [list \
    [list create_clock -name clk -period $period [get_ports clk]] \
    [list create_clock -name ring_clk -period 40.0 [get_ports ring_clk]] \
    [list set_clock_uncertainty -setup 0.36 [all_clocks]] \
    [list set_clock_uncertainty -hold 0.05 [all_clocks]] \
    [list set_case_analysis $constant [get_ports scan_en]] \
    [list set_case_analysis $constant [get_ports test_mode]]]
  quiet constraints [list foreach command $chip_constraints { eval $command }]

  # Report the worst hop of each kind between neighbouring tiles
  set hops {ring {ring_out_valid ring_out_data[*]} core_chains {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} ring_chain {scan_out[8]}}
  dict for {hop names} $hops {
    set pins {}
    foreach tile {u_tile0 u_tile1 u_tile2} {
      foreach name $names { lappend pins {*}[get_pins $tile/$name] }
    }
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000 -sort_by_slack]
      if {![llength $ends]} {
        verdict hop_${hop}_$side 0 "no timed path through [llength $pins] pins"
        continue
      }
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      verdict hop_${hop}_$side 1 "[llength $ends] paths through [llength $pins] pins, worst slack [format %.3f $slack] ns at [get_full_name [get_property $worst endpoint]]"
    }
  }
  exit $failed
}

# Read the extracted wires, the SDC, and the wires again
# OpenSTA times a port load that is set after the parasitics wrongly until
# they are read again, and the SDC sets the port loads.
set spef [lsearch -inline -glob $inputs *.spef]
quiet spef [list read_spef $spef]
set sdc [lsearch -inline -glob $inputs *.sdc]

# Check that the SDC sources nothing and measures nothing when it is read
set file [open $sdc]
set text [read $file]
close $file
set tcl [regexp -all -inline -line {^\s*[^#\s].*(?:\msource\M|\$|\{\*\}|mean_arrival|mean_clock_arrival|\mif\M).*$} $text]
set references [regexp -all -line -- {-reference_pin} $text]
verdict standalone [expr {![llength $tcl] && $references > 0}] \
  "[llength $tcl] lines of Tcl beyond SDC, $references budgets with -reference_pin[expr {[llength $tcl] ? ", first [lindex $tcl 0]" : ""}]"
quiet sdc [list read_sdc $sdc]
quiet spef_again [list read_spef $spef]

# Check the annotation, counting only drivers with a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
check_annotation $annotation

# Check for unconstrained endpoints, counting a bounded one as constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [sta::redirect_string_end]
set faults {}
set listing 0
foreach line [split $log \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set listing 1
  } elseif {[regexp {^Warning} $line]} {
    set listing 0
    lappend faults $line
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {![llength [find_timing_paths -to [get_pins -quiet $pin] -path_delay max]] && \
        ![llength [find_timing_paths -to [get_ports -quiet $pin] -path_delay max]]} {
      lappend faults "unconstrained $pin"
    }
  }
}
verdict constrained [expr {![llength $faults]}] \
  "[llength $faults] faults[expr {[llength $faults] ? ", first [join [lrange $faults 0 4] {; }]" : ""}]"

# Report the slack as read, for the record
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
verdict slack 1 "setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_checks -path_delay min_max -format end -group_path_count 3 > $out/checks.rpt
exit $failed

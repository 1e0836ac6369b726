# Clock check inputs

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting CLOCK_LEVEL lane]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER ss_100C_1v60]
set out [setting CLOCK_OUT build/clock_checks/$level/${tool}_${mode}_$corner]
file mkdir $out
file delete $out/summary.txt $out/report.txt
set session "$level $mode $corner"
set results {}
set failed 0

# Record one check's verdict, print it and keep it for the report
proc verdict {name passed detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set ::failed 1 }
  lappend ::results [list $name $word $detail]
  puts "$::tool: $::session $name $word $detail"
}

proc progress {text} { puts "$::tool: $::session $text" }

proc first {items} { join [lrange $items 0 4] {, } }

# Leaf instance pin by port name
proc instance_pin {instance port} {
  set found ""
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] eq $port} { set found $pin }
  }
  $pins finish
  return $found
}

proc cell_name {instance} {
  set cell [$instance liberty_cell]
  expr {$cell eq "NULL" ? "" : [$cell name]}
}

proc is_standard {name} { string match sky130_fd_sc_hd__* $name }

# Locate the inputs
if {$level ni {lane tile}} {
  verdict files 0 "CLOCK_LEVEL is $level, not lane or tile"
  exit 1
}
set design [dict get {lane edt_lane tile edt_tile} $level]
set run [setting CLOCK_RUN build/signoff/${design}_2]
set inputs [list \
  kit_liberty [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  netlist [setting CLOCK_NETLIST $run/layout/final.v] \
  spef [setting CLOCK_SPEF $run/parasitics/$corner.spef]]
if {$level eq "tile"} {
  lappend inputs sram_liberty [setting CLOCK_SRAM_LIB build/edt_tile_2/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
  lappend inputs lane_liberty [setting CLOCK_LANE_LIB build/edt_lane_2/abstract_8_final/edt_lane_${mode}_$corner.lib]
}
set sdc_files [setting CLOCK_SDC constraints/${design}_$mode.sdc]
set index 0
foreach file $sdc_files { lappend inputs sdc[incr index] $file }
set missing {}
dict for {role path} $inputs {
  progress "input $role $path"
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} { lappend missing $path }
}
verdict files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "all [dict size $inputs] inputs present"}]
if {[llength $missing]} { exit 1 }

sta::set_thread_count 1

# Read the libraries and the netlist
progress "reading Liberty"
dict for {role path} $inputs {
  if {[string match *_liberty $role]} { read_liberty $path }
}
progress "reading [dict get $inputs netlist]"
if {[catch {read_verilog [dict get $inputs netlist]; link_design $design} message]} {
  verdict link 0 "netlist not linked: $message"
  exit 1
}

# Check that every leaf instance has a Liberty cell
set unlinked {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])" }
}
verdict link [expr {![llength $unlinked]}] \
  [expr {[llength $unlinked] ? "[llength $unlinked] unlinked, first [first $unlinked]" : "$leaf_count leaf instances, all with a Liberty cell"}]

# Read the constraints with the tree built, so that every clock is propagated
# Each clock's -clock_path slew limit is kept as the SDC sets it, because
# OpenSTA has no command that reports it back.
set ::clock_tree_built 1
set clock_path_limits {}
rename ::set_max_transition ::clock_inputs_set_max_transition
proc ::set_max_transition {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $words] == 2} {
    lassign $words value objects
    foreach object $objects {
      if {[catch {get_name $object} name]} { set name $object }
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  ::clock_inputs_set_max_transition {*}$args
}

# Leave the clock ports undriven where the check asks for it
rename ::set_driving_cell ::clock_inputs_set_driving_cell
proc ::set_driving_cell {args} {
  set objects [lindex $args end]
  if {!$::clock_port_drivers} {
    set sources [lmap clock [all_clocks] { lmap pin [$clock sources] { get_full_name $pin } }]
    set objects [lmap port $objects { if {[get_name $port] in [join $sources]} continue; set port }]
  }
  if {[llength $objects]} { ::clock_inputs_set_driving_cell {*}[lrange $args 0 end-1] $objects }
}
set sdc_faults {}
foreach file $sdc_files {
  progress "reading $file"
  sta::redirect_string_begin
  set code [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  if {$code} { lappend sdc_faults "$file: $message" }
  foreach line [regexp -all -inline -line {^Warning.*$} $text] { lappend sdc_faults "$file: $line" }
}
set_propagated_clock [all_clocks]
verdict sdc [expr {![llength $sdc_faults] && [llength [all_clocks]]}] \
  "[llength $sdc_files] files, clocks [lmap clock [all_clocks] {get_name $clock}][expr {[llength $sdc_faults] ? ", [llength $sdc_faults] faults, first [first $sdc_faults]" : ""}]"

# Read the extracted parasitics after the constraints
# OpenSTA times a port load that is set after the SPEF wrongly until the
# SPEF is read again, and the SDC sets port loads.
progress "reading [dict get $inputs spef]"
sta::redirect_string_begin
set code [catch {read_spef [dict get $inputs spef]} message]
set text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^Warning.*$} $text]
if {$code} { lappend warnings $message }
verdict spef_read [expr {![llength $warnings]}] \
  "[llength $warnings] warnings[expr {[llength $warnings] ? ", first [join [lrange $warnings 0 2] {; }]" : ""}]"

# Check the parasitic annotation
source [file join [file dirname [info script]] annotation.tcl]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/annotation.rpt w]
puts $file $annotation
close $file
check_annotation $annotation

# Write the report's inputs and checks
proc write_report {title sections} {
  set file [open $::out/report.txt w]
  puts $file "$title, $::design, $::mode mode at $::corner\n\nInputs"
  dict for {role path} $::inputs { puts $file [format "  %-14s %s" $role $path] }
  puts $file "\nChecks"
  foreach result $::results { puts $file [format "  %-16s %s  %s" {*}$result] }
  foreach {heading lines} $sections {
    puts $file "\n$heading"
    foreach line $lines { puts $file "  $line" }
  }
  close $file
}

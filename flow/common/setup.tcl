# Kit setup for OpenROAD sessions

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set tech_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/lef/sky130_fd_sc_hd.lef

# Corners by name, with their RC rules
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Load one corner only where a session asks for it (timing views)
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners $all_corners
}

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set port_driver sky130_fd_sc_hd__buf_4

# Keep probe and power-domain cells out of repair
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
}

proc liberty_of {corner} {
  return $::kit_dir/lib/sky130_fd_sc_hd__$corner.lib
}

# Scale the platform's correlated layer RC by the kit's extraction rules.
# The ratio of each corner's rules to the nominal ones is taken from the
# first table of every layer, so that the placement estimate at ss carries
# the max RC that sign-off extracts with.
proc rc_ratios {corner_rc_name} {
  set ratios {}
  foreach side [list nom $corner_rc_name] {
    set file [open $::rcx_dir/rules.openrcx.sky130A.$side.calibre]
    set metal ""
    set table ""
    set taken {}
    while {[gets $file line] >= 0} {
      if {[regexp {^Metal (\d+) (RESOVER|OVER) 0$} $line -> metal table]} continue
      if {[regexp {^Metal } $line]} { set table ""; continue }
      if {$table eq "" || [dict exists $taken $metal,$table]} continue
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 4 || ![string is double [lindex $fields 0]]} continue
      if {$table eq "RESOVER"} {
        dict set values $side $metal res [lindex $fields 3]
      } else {
        dict set values $side $metal cap [expr {[lindex $fields 1] + [lindex $fields 2]}]
      }
      dict set taken $metal,$table 1
    }
    close $file
  }
  set layers {li1 met1 met2 met3 met4 met5}
  for {set index 1} {$index <= 6} {incr index} {
    set nominal [dict get $values nom $index]
    set other [dict get $values $corner_rc_name $index]
    dict set ratios [lindex $layers [expr {$index - 1}]] \
      [list [expr {[dict get $other res] / [dict get $nominal res]}] \
            [expr {[dict get $other cap] / [dict get $nominal cap]}]]
  }
  return $ratios
}

# Read the LEFs only with a netlist, since a database carries its own
proc read_kit_lef {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
}

# Read each corner's Liberty
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [liberty_of $corner]
}
set_thread_count 4

# Layer RC and cell choice need a linked design, so each stage calls this
# once its netlist or database is read.
proc design_settings {} {
  set platform_rc {}
  set file [open $::platform_dir/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
      dict set platform_rc $layer [list $resistance $capacitance]
    }
  }
  close $file
  if {[dict size $platform_rc] != 6} {
    error "setup: expected six layers in $::platform_dir/setRC.tcl, read [dict size $platform_rc]"
  }

  # scale each corner's layer RC
  foreach corner $::corners {
    set ratios [rc_ratios [dict get $::corner_rc $corner]]
    dict for {layer rc} $platform_rc {
      lassign $rc resistance capacitance
      lassign [dict get $ratios $layer] res_ratio cap_ratio
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $res_ratio}] \
        -capacitance [expr {$capacitance * $cap_ratio}]
    }
  }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3

  foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}

# Read an SDC and stop on any warning, so that a constraint which matches
# nothing fails the stage instead of scrolling past.
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "read_constraints: $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Stop on unconstrained endpoints and other setup faults. An endpoint that
# check_setup lists but that a set_max_delay bounds (a static or
# asynchronous input) has a timed path and counts as constrained.
proc check_constraints {} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set faults {}
  set listing ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listing unconstrained
    } elseif {[regexp {^Warning: } $line]} {
      set listing ""
      lappend faults $line
    } elseif {$listing ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      tee -quiet -variable paths [list report_checks -to [sta::find_pin $pin] -format end]
      if {[string match "*No paths found*" $paths]} { lappend faults "unconstrained $pin" }
    }
  }
  if {[llength $faults]} {
    error "check_constraints: [llength $faults] faults, first [join [lrange $faults 0 9] {; }]"
  }
  puts "check_constraints: clean"
}

proc open_stage {odb} {
  read_db $odb
  design_settings
}

# Join every cell's supply pins, then stop on any left open
proc connect_supplies {power ground} {
  add_global_connection -net $power -pin_pattern {^VPWR$} -power
  add_global_connection -net $power -pin_pattern {^VPB$}
  add_global_connection -net $ground -pin_pattern {^VGND$} -ground
  add_global_connection -net $ground -pin_pattern {^VNB$}
  global_connect

  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {[$iterm getSigType] eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "connect_supplies: [llength $open] supply pins open, first [lrange $open 0 9]"
  }
}

# Report a stage's figures, and any given as key and value, and keep them
# beside its database
proc report_stage_metrics {stage file args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set used 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set used [expr {$used + $area}]
    if {[$master getName] ne $::tap_master} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set metrics [list stage $stage cells $cells \
    area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.1f [expr {100 * $used / $core_area}]]]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend metrics setup_wns_$corner [format %.3f [sta::worst_slack -max -scene $corner]]
    lappend metrics setup_tns_$corner [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    lappend metrics hold_wns_$corner [format %.3f [sta::worst_slack -min -scene $corner]]
  }
  lappend metrics {*}$args
  set handle [open $file w]
  foreach {key value} $metrics {
    puts "$stage: $key $value"
    puts $handle "$key $value"
  }
  close $handle
}

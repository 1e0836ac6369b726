# Floorplan and scan check

# Take the design, the database and its stage from the environment; a
# floorplan has no chains yet, and a placed or final database must have them
foreach name {CHECK_DESIGN CHECK_ODB CHECK_STAGE} {
  if {![info exists ::env($name)]} { error "check_floorplan: set $name" }
}
set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed final}} { error "check_floorplan: CHECK_STAGE is floorplan, placed or final" }
set settings flow/$design/settings.tcl
if {![file exists $settings]} { error "check_floorplan: no $settings" }
source $settings
source flow/common/scan.tcl

puts "check_floorplan: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }

proc need {name} {
  if {![info exists ::$name]} { error "check_floorplan: $::settings sets no $name" }
  return [set ::$name]
}

proc layer_level {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]

# Outline
if {abs($die_x - [need die_width]) > 0.01 || abs($die_y - [need die_height]) > 0.01} {
  fail [format "die is %.2f x %.2f um, settings give %.2f x %.2f" $die_x $die_y $die_width $die_height]
} else {
  pass [format "die %.2f x %.2f um" $die_x $die_y]
}

# Utilization of the core by cells, taps and macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set outside {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![$master isBlock] && ($x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax])} {
    lappend outside [$inst getName]
  }
}
set utilization [expr {$used / $core_area}]

# Hold the routed lane to the specification's partition utilization
if {$design eq "edt_lane"} { set final_utilization 0.52 }
if {$stage eq "final" && [info exists final_utilization]} {
  if {$utilization > $final_utilization} {
    fail [format "final utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $final_utilization}]]
  } else {
    pass [format "final utilization %.1f%%, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $final_utilization}]]
  }
} elseif {$utilization < [lindex [need utilization_window] 0] || $utilization > [lindex [need utilization_window] 1]} {
  lassign [need utilization_window] low high
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  lassign [need utilization_window] low high
  pass [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# Keep-outs: the margin between core and die holds no cell; centres are
# judged, since a global placement is not legal yet
if {$stage ne "floorplan" && $unplaced} {
  fail "$unplaced instances unplaced"
}
if {[llength $outside]} {
  fail "[llength $outside] cells in the keep-out between core and die, first [lrange $outside 0 4]"
} else {
  pass "no cell in the keep-out between core and die"
}

# Pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}

proc pin_edge {bterm} {
  set box [pin_box $bterm]
  if {$box eq ""} { return none }
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_centre {bterm} {
  set box [pin_box $bterm]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {$design eq "edt_lane"} {
  set edge_rules {pix_* west cand_* east ring_in_* north scan_in* north ring_out_* south scan_out* south}
  set middle_group pix_*
  set pairs {ring_in_ ring_out_ scan_in scan_out}
} else {
  set edge_rules {pix_* west evt_* east ring_in_* north ring_out_* south}
  set middle_group pix_*
  set pairs {ring_in_ ring_out_}
}
set wrong {}
set signal_bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_bterms $bterm
  set name [$bterm getName]
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name] && [pin_edge $bterm] ne $edge} {
      lappend wrong "$name on [pin_edge $bterm], not $edge"
    }
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] pins on the wrong edge: [lrange $wrong 0 4]"
} else {
  pass "pins on their edges"
}

# The pixel pins sit around mid-height
set ys {}
foreach bterm $signal_bterms {
  if {[string match $middle_group [$bterm getName]]} { lappend ys [lindex [pin_centre $bterm] 1] }
}
if {![llength $ys]} {
  fail "no $middle_group pins"
} else {
  set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {abs($mean - $die_y / 2) > 0.1 * $die_y} {
    fail [format "%s pins centred at y %.1f um, not near mid-height %.1f" $middle_group $mean [expr {$die_y / 2}]]
  } else {
    pass [format "%s pins centred at y %.1f um" $middle_group $mean]
  }
}

# North and south pins of one signal share an x
set tolerance [need pin_tolerance]
set unmatched {}
set matched 0
foreach {north south} $pairs {
  foreach bterm $signal_bterms {
    set name [$bterm getName]
    if {![string match $north* $name]} continue
    set partner [$block findBTerm $south[string range $name [string length $north] end]]
    if {$partner eq "NULL"} {
      lappend unmatched "$name has no partner"
      continue
    }
    set offset [expr {abs([lindex [pin_centre $bterm] 0] - [lindex [pin_centre $partner] 0])}]
    if {$offset > $tolerance} {
      lappend unmatched [format "%s %.2f um from %s" $name $offset [$partner getName]]
    }
    incr matched
  }
}
if {[llength $unmatched] || !$matched} {
  fail "north and south pins apart: [lrange $unmatched 0 4]"
} else {
  pass "$matched north pins within $tolerance um of their south partners"
}

# Routing layers: signals up to the top layer, supplies as straps on it
set top_level [layer_level [need top_signal_layer]]
set high {}
foreach bterm $signal_bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} continue
      if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] on [$layer getName]" }
    }
  }
}
lassign [split [need signal_layers] -] lowest highest
if {[layer_level $highest] > $top_level} { lappend high "signal_layers $signal_layers" }
if {[llength $high]} {
  fail "above [need top_signal_layer]: [lsort -unique $high]"
} else {
  pass "signals and supplies stay on or below $top_signal_layer"
}

foreach net_name [need supply_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  set straps 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr straps
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list [need strap_layer]] || $straps < 2} {
    fail "$net_name pins are $straps shapes on {$layers}, not straps on $strap_layer"
  } else {
    pass "$net_name has $straps pin straps on $strap_layer"
  }
}

# Macro orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {$design eq "edt_lane"} {
  if {[llength $macros]} {
    fail "the lane holds macros: [lmap inst $macros {$inst getName}]"
  } else {
    pass "no macros"
  }
} else {
  set bad {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match sky130_sram* $master]} {
      set wanted [expr {$centre_y > [$die yMax] / 2 ? "MX" : "R0"}]
      if {$orient ne $wanted} { lappend bad "[$inst getName] $orient, not $wanted" }
    } elseif {$master eq "edt_lane"} {
      if {$orient ni {R0 MX}} { lappend bad "[$inst getName] $orient" }
    }
  }
  if {[llength $bad]} {
    fail "macro orientation: $bad"
  } else {
    pass "[llength $macros] macros in their orientation"
  }
}

# Scan: every register a scan flop, and chains from scan_in to scan_out
# A spare flop counts once an ECO has given its output a load.
proc in_use {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return [llength [$net getBTerms]]
}
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } elseif {![string match spare_* [$inst getName]] || [in_use $inst]} {
    lappend flops $inst
  }
}
if {[llength $plain]} {
  fail "[llength $plain] registers without scan: [lrange $plain 0 4]"
} else {
  pass "all [llength $flops] registers are scan flops"
}

# The scan flops and output ports that a net reaches, through buffers that
# repair or the port buffering put in
proc scan_reach {net} {
  set flops {}
  set ports {}
  set blocks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getName] eq "edt_lane"} {
        if {[string match scan_in* $pin]} { lappend blocks [list $inst $pin] }
      } elseif {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $ports $blocks]
}

if {$design eq "edt_lane" && $stage ne "floorplan"} {
  set seen {}
  set chain_faults {}
  set lengths {}
  for {set chain 0} {$chain <= [need core_chains]} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend chain_faults "chain $chain has no ports"
      continue
    }
    set net [$in getNet]
    set length 0
    set clocks {}
    set ended 0
    while {1} {
      lassign [scan_reach $net] loads ports
      if {[llength $loads] > 1} {
        lappend chain_faults "chain $chain forks at [$net getName]"
        break
      }
      if {![llength $loads]} {
        set ended [expr {"scan_out\[$chain\]" in $ports}]
        break
      }
      set inst [lindex $loads 0]
      if {[dict exists $seen $inst]} {
        lappend chain_faults "chain $chain meets [$inst getName] again"
        break
      }
      dict set seen $inst $chain
      lappend clocks [clock_root $inst]
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
      lappend chain_faults "chain $chain stops at [$net getName] after $length flops, short of scan_out\[$chain\]"
    }
    if {[llength [lsort -unique $clocks]] > 1} {
      lappend chain_faults "chain $chain mixes clocks [lsort -unique $clocks]"
    }
    lappend lengths $length
  }
  set missing [expr {[llength $flops] - [dict size $seen]}]
  if {$missing} { lappend chain_faults "$missing scan flops on no chain" }
  if {[llength $chain_faults]} {
    fail "chains: [lrange $chain_faults 0 4]"
  } else {
    pass "chains stitched, lengths $lengths"
  }
}

# Tile chains: lanes 0 to 3 in order, then the top's segment to scan_out
if {$design eq "edt_tile" && $stage ne "floorplan"} {
  set seen {}
  set chain_faults {}
  set lengths {}
  for {set chain 0} {$chain <= [need core_chains]} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      lappend chain_faults "chain $chain lacks its scan_in or scan_out port"
      continue
    }

    # hop from the scan_in port through each lane
    set net [$in getNet]
    set from "the scan_in\[$chain\] port"
    set lane 0
    for {} {$lane < 4} {incr lane} {
      set due "u_lane$lane/scan_in\[$chain\]"
      lassign [scan_reach $net] loads ports blocks
      set ports [lsearch -all -inline -glob $ports scan_out*]
      if {[llength $loads]} {
        lappend chain_faults "chain $chain runs from $from into the top's flop [[lindex $loads 0] getName], not $due"
        break
      }
      if {[llength $blocks] > 1 || ([llength $blocks] && [llength $ports])} {
        lappend chain_faults "chain $chain forks at [$net getName] after $from"
        break
      }
      if {![llength $blocks]} {
        lappend chain_faults "chain $chain stops at [$net getName] after $from, short of $due"
        break
      }
      lassign [lindex $blocks 0] inst pin
      if {"[$inst getName]/$pin" ne $due} {
        lappend chain_faults "chain $chain runs from $from into [$inst getName]/$pin, not $due"
        break
      }
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set from "u_lane$lane/scan_out\[$chain\]"
    }
    if {$lane < 4} continue

    # follow the top's segment from lane 3 to the scan_out port
    set length 0
    set fault ""
    set clock_fault ""
    set expected_clock [expr {$chain == [need ring_chain] ? "ring_clk" : "clk"}]
    while {1} {
      lassign [scan_reach $net] loads ports blocks
      set ports [lsearch -all -inline -glob $ports scan_out*]
      set after "after u_lane3 and $length of the top's flops"
      if {[llength $blocks]} {
        lassign [lindex $blocks 0] inst pin
        set fault "chain $chain enters [$inst getName]/$pin $after"
        break
      }
      if {[llength $loads] + [llength $ports] > 1} {
        set fault "chain $chain forks at [$net getName] $after"
        break
      }
      if {![llength $loads]} {
        if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
          set fault "chain $chain stops at [$net getName] $after, short of scan_out\[$chain\]"
        }
        break
      }
      set inst [lindex $loads 0]
      if {[dict exists $seen $inst]} {
        set fault "chain $chain meets [$inst getName] again"
        break
      }
      dict set seen $inst $chain
      set root [clock_root $inst]
      if {$root ne $expected_clock && $clock_fault eq ""} {
        if {$root eq ""} { set root "no clock port" }
        set clock_fault "chain $chain holds [$inst getName], clocked from $root, not $expected_clock"
      }
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {$fault ne ""} {
      lappend chain_faults $fault
      continue
    }
    if {$clock_fault ne ""} { lappend chain_faults $clock_fault }
    lappend lengths $length
  }
  set missing [expr {[llength $flops] - [dict size $seen]}]
  if {$missing} { lappend chain_faults "$missing top scan flops on no chain" }
  if {[llength $chain_faults]} {
    fail "chains: [lrange $chain_faults 0 4]"
  } else {
    pass "chains run through lanes 0 to 3 and then the top's [join $lengths /] flops"
  }

  # Channels between the lanes
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "edt_lane"} continue
    set box [$inst getBBox]
    lappend edges [list [$box yMin] [$box yMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set widest 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap [um [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  if {[llength $edges] != 4 || $widest > 30.0} {
    fail "lane channels: [llength $edges] lanes, widest channel $widest um (at most 30 um)"
  } else {
    pass "lane channels at most $widest um"
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: PASS $::env(CHECK_ODB)"

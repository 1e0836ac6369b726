# Parasitic annotation check

# A driver without a load (a dummy clock load, an unused SRAM output) has no
# wire to extract and does not count.
proc is_loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
  }
  $pins finish
  return $found
}

# Judge report_parasitic_annotation's text: every loaded driver annotated in full
proc check_annotation {annotation} {
  set unannotated {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section ne ""} {
      lappend $section $driver
    }
  }
  if {[regexp -all {Found \d+} $annotation] == 2} {
    set loaded [lmap driver $unannotated { if {![is_loaded $driver]} continue; set driver }]
    set faults [concat $loaded $partial]
    verdict annotation [expr {![llength $faults]}] \
      "[llength $loaded] loaded drivers unannotated ([llength $unannotated] listed), [llength $partial] partially annotated[expr {[llength $faults] ? ", first [join [lrange $faults 0 4] {, }]" : ""}]"
  } else {
    verdict annotation 0 "report_parasitic_annotation gave no driver counts"
  }
}

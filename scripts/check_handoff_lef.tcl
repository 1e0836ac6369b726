# Hand-off LEF read back against its database

set lef $::env(CHECK_LEF)
set odb $::env(CHECK_ODB)
set facts $::env(CHECK_FACTS)
set failed 0

proc verdict {item passed detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set ::failed 1 }
  puts "handoff_check: lef [file tail $::lef] $item $word $detail"
}

foreach path [list $lef $odb] {
  if {![file isfile $path] || [file size $path] == 0} {
    verdict files 0 "missing $path"
    exit 1
  }
}
verdict files 1 "$lef and $odb present"

# Read the final database into a database of its own
set final [odb::dbDatabase_create]
odb::read_db $final $odb
set block [[$final getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the LEF as a chip floorplan would, after the kit's technology
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
tee -variable log [list read_lef $lef]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
verdict read [expr {![llength $warnings]}] "[llength $warnings] warnings[expr {[llength $warnings] ? ", first [join [lrange $warnings 0 2] {; }]" : ""}]"

# Check the macro's name and size
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { lappend masters $master }
}
set names [lmap master $masters { $master getName }]
set master [lindex $masters [lsearch -exact $names [$block getName]]]
if {[llength $masters] != 1 || $master eq ""} {
  verdict macro 0 "macros [join $names {, }], the database is [$block getName]"
  exit 1
}
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
verdict macro [expr {[$master getType] eq "BLOCK"}] "[$master getName], class [$master getType]"
verdict size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "LEF $width x $height um, die $die_width x $die_height um"

# Check every pin's name, direction, use and shapes
set pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set only_lef [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
set only_odb [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
verdict pins [expr {![llength $only_lef] && ![llength $only_odb]}] \
  "LEF [dict size $pins], database [dict size $ports], only in LEF [lrange $only_lef 0 4], only in database [lrange $only_odb 0 4]"

set differ {}
set supply_shapes 0
dict for {name pin} $pins {
  if {![dict exists $ports $name]} continue
  lassign $pin direction use shapes
  lassign [dict get $ports $name] port_direction port_use port_shapes
  if {$direction ne $port_direction || $use ne $port_use} {
    lappend differ "$name $direction/$use against $port_direction/$port_use"
  } elseif {$use in {POWER GROUND}} {
    # A supply pin in an abstract may merge or clip the grid's straps, so only its layers are held
    incr supply_shapes [llength $shapes]
    if {[lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ne [lsort -unique [lmap shape $port_shapes { lindex $shape 0 }]]} {
      lappend differ "$name on other layers"
    }
  } elseif {$shapes ne $port_shapes} {
    lappend differ "$name shapes $shapes against $port_shapes"
  }
}
verdict pin_shapes [expr {![llength $differ]}] \
  "[llength $differ] pins differ in direction, use or shape, $supply_shapes supply shapes[expr {[llength $differ] ? ", first [join [lrange $differ 0 2] {; }]" : ""}]"

# Check that the abstract blocks the routing layers it uses
set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
verdict obstructions [expr {[llength $layers] > 0}] "on [join $layers {, }]"

# Keep the placements and pins for the GDS check
set file [open $facts w]
puts $file "design [$block getName]"
puts $file "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {![$inst_master isBlock]} continue
  lassign [$inst getOrigin] x y
  puts $file "macro [$inst getName] [$inst_master getName] [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient]"
}
dict for {name port} $ports {
  if {[lindex $port 1] in {POWER GROUND}} continue
  puts $file "pin $name [lindex $port 2 0 0]"
}
close $file
exit $failed

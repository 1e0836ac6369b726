# Hand-off netlist with supplies read back against its database

set netlist $::env(CHECK_NETLIST)
set odb $::env(CHECK_ODB)
set design $::env(CHECK_DESIGN)
set failed 0

proc verdict {item passed detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set ::failed 1 }
  puts "handoff_check: power_netlist $::design $item $word $detail"
}

set inputs [concat [list $netlist $odb] $::env(CHECK_LEFS) $::env(CHECK_LIBS)]
set missing [lmap path $inputs { if {[file isfile $path] && [file size $path] > 0} continue; set path }]
verdict files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $inputs] inputs present"}]
if {[llength $missing]} { exit 1 }

# Read the final database into a database of its own
set final [odb::dbDatabase_create]
odb::read_db $final $odb
set final_block [[$final getChip] getBlock]
set physical {}
foreach inst [$final_block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { dict set physical [[$inst getMaster] getName] 1 }
}

# Read the netlist as LVS would, on the kit's and the macros' LEFs
# The kit's SRAM LEF carries statements that the reader calls obsolete, so
# warnings count only from the hand-off's own LEFs, the netlist and the link.
# Masters without a signal pin have no timing view, so their warning for a
# missing Liberty cell is expected too.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set commands [list [list 0 read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef] [list 0 read_lef $kit/lef/sky130_fd_sc_hd.lef]]
foreach lef $::env(CHECK_LEFS) {
  lappend commands [list [expr {[string first $::env(PDK_ROOT) [file normalize $lef]] != 0}] read_lef $lef]
}
lappend commands [list 0 read_liberty $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
foreach lib $::env(CHECK_LIBS) {
  lappend commands [list [expr {[string first $::env(PDK_ROOT) [file normalize $lib]] != 0}] read_liberty $lib]
}
lappend commands [list 1 read_verilog $netlist] [list 1 link_design $design]
set warnings {}
set kit_warnings 0
foreach entry $commands {
  set command [lassign $entry counted]
  tee -variable output $command
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $output] {
    if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $line -> master] && [dict exists $physical $master]} continue
    if {!$counted} { incr kit_warnings; continue }
    lappend warnings $line
  }
}
verdict read [expr {![llength $warnings]}] "[llength $warnings] warnings, $kit_warnings from the kit's views[expr {[llength $warnings] ? ", first [join [lrange $warnings 0 2] {; }]" : ""}]"

# Compare the instances and supply connections with the database
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] { $inst getName }]]
set final_names [lsort [lmap inst [$final_block getInsts] { $inst getName }]]
set differ [expr {$names ne $final_names}]
verdict instances [expr {!$differ}] "[llength $names] in the netlist, [llength $final_names] in the database"
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set supplies [lsort [lmap bterm [$final_block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} continue; $bterm getName }]]
set loads {}
foreach name $supplies {
  set net [$block findNet $name]
  lappend loads "$name [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]"
}
verdict supplies [expr {![llength $open] && [llength $supplies] == 2}] \
  "[llength $open] supply pins open, pins on [join $loads {, }][expr {[llength $open] ? ", first [lrange $open 0 4]" : ""}]"
exit $failed

# Tile power estimate, release 2.0

source flow/common/setup.tcl
source flow/edt_tile_2/settings.tcl
source flow/edt_tile/views.tcl
set stage $::env(POWER_STAGE)
set reports $build/reports
file mkdir $reports
if {[llength $corners] != 1} { error "power: load exactly one corner, not $corners" }
set corner [lindex $corners 0]

# Time the stage's clocks as built, or ideal before the tree
open_stage $build/$stage.odb
if {[regexp {^[678]_} $stage]} { set ::clock_tree_built 1 }
read_constraints $func_sdc
read_constraints $clock_sdc
estimate_parasitics -placement

# Report with the default activity. The lanes' views carry no power, so the
# figure holds the top's own cells and the SRAMs' typical Liberty power.
tee -file $reports/${stage}_power_$corner.rpt [list report_power -corner $corner -digits 3]
tee -quiet -variable total_line [list report_power -corner $corner -digits 6]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total_line -> internal switching leakage total]} {
  error "power: no total in the power report"
}
puts [format "power: %s at %s, %.3f mW with the default activity" $stage $corner [expr {$total * 1e3}]]

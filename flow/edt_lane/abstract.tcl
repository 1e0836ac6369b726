# Lane abstract views

source flow/common/setup.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)
set view $::env(VIEW)

open_stage $build/5_place.odb

# The LEF: pins, met4 supply straps and obstructions up to met4
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  exit
}

# One mode at the one corner loaded, with no port drivers
if {[llength $corners] != 1} {
  error "abstract: load exactly one corner for a timing view, not $corners"
}
set mode $::env(VIEW_MODE)
set timing_view 1
read_constraints [set ${mode}_sdc]
estimate_parasitics -placement
set corner [lindex $corners 0]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $build/views/${design}_${mode}_$corner.lib

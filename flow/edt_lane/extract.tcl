# Lane extraction

source flow/common/setup.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)
set stage $::env(EXTRACT_STAGE)
set corner $::env(FLOW_CORNERS)
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Extract in a session of its own, since extraction drops the router's
# patches from the database in memory
read_db $build/$stage.odb

# Give the cuts the kit's resistances, which the technology LEF leaves out
foreach {layer ohms} {licon 0.0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
write_spef $build/${stage}_$corner.spef
puts "extract: wrote $build/${stage}_$corner.spef"

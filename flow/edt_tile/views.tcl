# Tile macro views

set build $::env(BUILD)
set sram_lef $::env(TILE_SRAM_LEF)
set sram_lib $::env(TILE_SRAM_LIB)
set lane_lef $::env(TILE_LANE_LEF)
set lane_libs $::env(TILE_LANE_LIBS)

# The SRAM has a typical view only, which serves every corner under its wider derate.
foreach corner $corners {
  read_liberty -corner $corner $sram_lib
  if {[dict exists $lane_libs $corner]} {
    read_liberty -corner $corner [dict get $lane_libs $corner]
  }
}

# Instances of a master, sorted by name: u_lane0 (north) to u_lane3, u_bank0 to u_bank3
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Mean-arrival references of a level's SDC

source flow/common/setup.tcl
set_thread_count 1
set level $::env(HANDOFF_LEVEL)
source flow/$level/settings.tcl
if {$level eq "edt_tile"} {
  source flow/edt_tile/views.tcl
}
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_REFERENCES)

open_stage $::env(HANDOFF_ODB)

# Read every corner's wires, so that one pin serves all three
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

# Read the SDC as sign-off does, with the trees built
set clock_tree_built 1
read_constraints $sdc

# Keep each chosen pin with the mean arrival and its offset at every corner
set file [open $out w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [string range $key 0 [expr {[string first , $key] - 1}]]
  set pin $::clock_arrival::chosen($key)
  set name [get_full_name $pin]
  lassign [::clock_arrival::measure $clock] - registers means
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  puts $file "reference $clock $name registers [dict size $registers]"
  foreach corner $corners {
    set values {}
    dict for {register times} $registers { lappend values [dict get $times $corner] }
    set mean [dict get $means $corner]
    puts $file [join [list arrival $clock $corner \
      mean [format %.4f [expr {$mean * 1e9}]] \
      offset [format %.4f [expr {([dict get $rising $corner] - $mean) * 1e9}]] \
      min [format %.4f [expr {[tcl::mathfunc::min {*}$values] * 1e9}]] \
      max [format %.4f [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]]]
  }
  puts "references: $clock at $name, [dict size $registers] registers"
}
close $file
if {![array size ::clock_arrival::chosen]} {
  error "references: $sdc chose no reference pin"
}
puts "references: wrote $out"

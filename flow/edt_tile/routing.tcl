# Tile routing steps, release 2.0

# Count the router's markers in its report, none when it wrote no report
proc router_markers {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Count the nets over the antenna rule
proc antenna_count {report} {
  tee -variable log [list check_antennas -report_file $report]
  if {![regexp -line {Found (\d+) net violations} $log -> count]} {
    error "route: no count of antenna nets in the antenna check"
  }
  return $count
}

# Count the signal nets of two or more pins that have no wire yet
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

# Tile routing steps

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

# Route a step's few changed nets alone, since that keeps every other
# wire, the clock tree's too, as it was measured. After more changes,
# route every net again from its guide: an incremental route kept the
# wires of the nets beside new and moved cells, and took 22 iterations
# over the whole die to clear 3,181 markers (3,504 s for 624 nets). Diodes
# then go in on the guides first, so that the router sees them from its
# first pass. Keeping the clock nets' wires through such a reroute stopped
# the router on pins beside them (DRT-1231).
proc prepare_reroute {step touched scheme limit} {
  if {$scheme eq "auto"} {
    set scheme [expr {$touched > $limit ? "all" : "touched"}]
  }
  if {$scheme eq "all"} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "eco: $step removed the wires of $destroyed nets"
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement -verbose
    connect_supplies {*}$::supply_nets
  }
  return $scheme
}

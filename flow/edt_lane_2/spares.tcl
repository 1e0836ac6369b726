# Lane spare cells, release 2.0

source flow/common/setup.tcl
source flow/edt_lane_2/settings.tcl
set build $::env(BUILD)
file mkdir $build/reports

open_stage $build/4_gpl.odb
read_constraints $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Find a master by name in the loaded libraries
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "spares: no master $name" }
  return $found
}

# The register behind a net, through buffers and inverters
proc source_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL"} { return $driver }
    if {![regexp {__(clk)?(buf|inv)_} [$master getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

# Anchor at the lane output register that feeds the cand_ pins
set output_flops {}
foreach bterm [$block getBTerms] {
  if {![string match cand_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set flop [source_register [$bterm getNet]]
  if {$flop ne ""} { lappend output_flops $flop }
}
if {![llength $output_flops]} { error "spares: no register drives the cand_ pins" }

# Anchor at the register decode, the loads of the held handshake address
set decode_cells {}
foreach inst [$block getInsts] {
  if {![string match $spare_decode_source [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend decode_cells [$iterm getInst] }
  }
}
if {![llength $decode_cells]} { error "spares: nothing matches $spare_decode_source" }
set anchors [list fifo_output [centre $output_flops] ring_decode [centre $decode_cells]]
set handle [open $build/reports/spare_anchors.txt w]
puts $handle $anchors
close $handle

# Count the lane's cells, taps and ties aside
set logic_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ne $tap_master && $name ne $tie_master} { incr logic_cells }
}
set spare_total [expr {int(ceil($spare_share * $logic_cells))}]

# Kits of cells that sit together on one tie cell
set near_kit [concat [lrepeat 4 $spare_flop] $spare_gates [lrange $spare_gates 0 1] $spare_clock_cells]
set spread_kit [concat [list $spare_flop] $spare_gates $spare_clock_cells]
set near_kits_each [expr {$spare_near_flops / 4}]
set near_count [expr {2 * $near_kits_each * [llength $near_kit]}]
set spread_kits [expr {max(8, int(ceil(($spare_total - $near_count) / double([llength $spread_kit]))))}]

set clock_net [[$block findBTerm clk] getNet]
set spare_index 0
set kit_index 0
set spare_gates_made {}

# Create one kit at a point: every input on the kit's tie cell, and flops
# on the core clock so that they stay timed
proc add_kit {masters x y} {
  global block spare_index kit_index tie_master clock_net
  set tie [odb::dbInst_create $block [master $tie_master] spare_tie_$kit_index]
  set low [odb::dbNet_create $block spare_low_$kit_index]
  [$tie findITerm LO] connect $low
  set dx [expr {round($x * 1000)}]
  set dy [expr {round($y * 1000)}]
  $tie setLocation $dx $dy
  $tie setPlacementStatus PLACED
  lappend ::spare_gates_made [$tie getName]
  foreach name $masters {
    set cell [master $name]
    # A spare clock gate has a CLK pin too, but stays tied off the tree
    set is_flop [expr {[$cell findMTerm Q] ne "NULL" && [$cell findMTerm CLK] ne "NULL"}]
    set prefix [expr {$is_flop ? "spare_flop" : "spare_gate"}]
    set inst [odb::dbInst_create $block $cell ${prefix}_$spare_index]
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {$is_flop && [$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setLocation $dx $dy
    $inst setPlacementStatus PLACED
    if {!$is_flop} { lappend ::spare_gates_made [$inst getName] }
    incr spare_index
  }
  incr kit_index
}

# Place the near kits on a small ring around each anchor
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
  [expr {[$core xMax] / 1000.0 - 10}] [expr {[$core yMax] / 1000.0 - 3}]]
proc inside {x y} {
  lassign $::core_box left bottom right top
  return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}
set ring_radius [expr {$spare_near_radius * 0.4}]
dict for {anchor point} $anchors {
  lassign $point ax ay
  puts [format "spares: %s at (%.1f, %.1f)" $anchor $ax $ay]
  for {set kit 0} {$kit < $near_kits_each} {incr kit} {
    set angle [expr {2 * 3.14159265 * ($kit + 0.5) / $near_kits_each}]
    add_kit $near_kit {*}[inside [expr {$ax + $ring_radius * cos($angle)}] [expr {$ay + $ring_radius * sin($angle)}]]
  }
}

# Spread the other kits evenly over the core
lassign $core_box left bottom right top
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set rows [expr {max(1, int(round(sqrt($spread_kits * $height / $width))))}]
set columns [expr {int(ceil($spread_kits / double($rows)))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    add_kit $spread_kit [expr {$left + ($column + 0.5) * $width / $columns}] \
      [expr {$bottom + ($row + 0.5) * $height / $rows}]
  }
}

# Join the supplies, then keep the gates from repair; global_connect passes
# over dont_touch cells, and a dont_touch flop would stop the tree builder
connect_supplies {*}$supply_nets
set_dont_touch [get_cells $spare_gates_made]
puts "spares: $spare_index spare cells in $kit_index kits for $logic_cells cells"

write_db $build/4_spares.odb

# Tile spare cells, release 2.0

source flow/common/setup.tcl
source flow/edt_tile_2/settings.tcl
source flow/edt_tile/views.tcl
source flow/edt_tile/cts_regions.tcl
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set reports $build/reports
file mkdir $reports

open_stage $build/4_gpl.odb
read_constraints $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "spares: no master $name" }
  return $found
}

# The cell nearest the centre of a list of cells
proc nearest_to_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  set nearest ""
  set best 1e18
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return $nearest
}

# sort the top's own cells by clock region, without taps, ties and macros
find_outlines
set logic_cells 0
set region_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tap_master $tie_master $lane_master $sram_master]} continue
  lassign [$inst getLocation] x y
  dict lappend region_cells [region_of [expr {$x / 1000.0}] [expr {$y / 1000.0}]] $inst
  incr logic_cells
}

# Near kits: at the register nearest the centre of the registers that
# match each anchor's pattern
set points {}
set near_regions {}
dict for {anchor pattern} $spare_anchors {
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} { lappend registers $inst }
  }
  if {![llength $registers]} { error "spares: no register matches $pattern" }
  set nearest [nearest_to_centre $registers]
  lassign [$nearest getLocation] x y
  set region [region_of [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend points [list $anchor $x $y]
  lappend near_regions $region
  puts [format "spares: %s kit at (%.1f, %.1f) in the %s region, at %s, nearest the centre of %d registers" \
    $anchor [expr {$x / 1000.0}] [expr {$y / 1000.0}] $region [$nearest getName] [llength $registers]]
}

# Spread kits: one in each other region that holds the top's cells, at the
# cell nearest the centre of them
dict for {region insts} $region_cells {
  if {$region in $near_regions} continue
  lassign [[nearest_to_centre $insts] getLocation] x y
  lappend points [list $region $x $y]
  puts [format "spares: spread kit at (%.1f, %.1f) in the %s region of %d cells" \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $region [llength $insts]]
}

set near_kit [concat [lrepeat $spare_near_kit_flops $spare_flop] $spare_gates [lrange $spare_gates 0 1] $spare_clock_cells]
set spread_kit [concat [list $spare_flop] $spare_gates $spare_clock_cells]

set clock_net [[$block findBTerm clk] getNet]
set flop_index 0
set gate_index 0
set kit_index 0
set untouchable {}

# Create one kit at a point: every input on the kit's tie cell, and flops
# on the core clock so that they stay timed
proc add_kit {masters x y} {
  global block clock_net flop_index gate_index kit_index untouchable tie_master
  set tie [odb::dbInst_create $block [master $tie_master] spare_tie_$kit_index]
  set low [odb::dbNet_create $block spare_low_$kit_index]
  [$tie findITerm LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend untouchable [$tie getName]
  foreach name $masters {
    set cell [master $name]
    # A spare clock gate has a CLK pin too, but stays tied off the tree
    set is_flop [expr {[$cell findMTerm Q] ne "NULL" && [$cell findMTerm CLK] ne "NULL"}]
    if {$is_flop} {
      set inst [odb::dbInst_create $block $cell spare_flop_$flop_index]
      incr flop_index
    } else {
      set inst [odb::dbInst_create $block $cell spare_gate_$gate_index]
      lappend untouchable [$inst getName]
      incr gate_index
    }
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {$is_flop && [$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr kit_index
}

# place the kits
set handle [open $reports/spare_kits.txt w]
foreach point $points {
  lassign $point name x y
  set kit [expr {[dict exists $spare_anchors $name] ? $near_kit : $spread_kit}]
  add_kit $kit $x $y
  puts $handle [format "%s %d %.1f %.1f" $name [llength $kit] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle

# Join the supplies, then keep the gates and ties from repair. The flops
# stay free, since a dont_touch flop would stop the tree builder.
connect_supplies {*}$supply_nets
set_dont_touch [get_cells $untouchable]
set spares [expr {$flop_index + $gate_index}]
set share [expr {double($spares) / $logic_cells}]
puts [format "spares: %d spare cells (%d flops, %d gates) in %d kits for %d cells of the top, %.2f%%" \
  $spares $flop_index $gate_index $kit_index $logic_cells [expr {100 * $share}]]
lassign $spare_share_window least most
if {$share < $least || $share > $most} {
  error [format "spares: %.2f%% of the top's cells, outside %.1f%% to %.1f%%" [expr {100 * $share}] [expr {100 * $least}] [expr {100 * $most}]]
}

write_db $build/4_spares.odb

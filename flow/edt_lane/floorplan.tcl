# Lane floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)

# Read the netlist
read_kit_lef
read_verilog $build/1_synth.v
link_design $design

# Swap every register for its scan twin, join the enable, and stitch the
# chains in any order so that the scan ports get their buffers; global
# placement stitches them again by location. The netlist is edited before
# the constraints are read.
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__df*" *]]
scan_replace
set joined [connect_scan_enable scan_en]
puts "floorplan: $joined scan flops on scan_en, $plain_flops registers before the swap"
stitch_lane_chains $core_chains $row_height

design_settings
read_constraints $func_sdc

# Make the outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/make_tracks.tcl
suppress_message PPL 70

# Give each tie cell one load
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

# Place taps
tapcell -distance 14 -tapcell_master $tap_master

# Snap a pin to its layer's track and place it on its edge
set block [ord::get_db_block]
proc track_snap {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set target [expr {round($value * 1000)}]
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} { set best $position }
  }
  return [expr {$best / 1000.0}]
}

proc place_edge_pin {name edge position} {
  set layer [dict get $::edge_layer $edge]
  set position [track_snap $layer $position]
  switch $edge {
    west  { set location [list 0 $position]; set size {1.2 0.3} }
    east  { set location [list $::die_width $position]; set size {1.2 0.3} }
    north { set location [list $position $::die_height]; set size {0.28 1.2} }
    south { set location [list $position 0]; set size {0.28 1.2} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Place a group of pins side by side, centred on a position
proc place_pin_group {names edge centre pitch} {
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$start + $index * $pitch}]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set middle_y [expr {$die_height / 2.0}]
set middle_x [expr {$die_width / 2.0}]
set row_pitch 1.36
set column_pitch 0.92

# West edge: the pixel broadcast at mid-height, with the clocks, resets and
# test controls that the tile's west strip distributes just beside it
set pixel_pins [concat pix_valid pix_row_start pix_frame_start [bus pix_data 96]]
set west_upper {clk rst_n scan_en test_mode}
set west_lower [concat ring_clk ring_rst_n ring_core_rst_n [bus lane_index 2]]
set west_pins [concat $west_upper $pixel_pins $west_lower]
place_pin_group [lreverse $west_pins] west $middle_y $row_pitch

# East edge: candidates and credit toward the merger
set east_pins [concat cand_credit cand_valid cand_marker cand_parity [bus cand_data 32]]
place_pin_group [lreverse $east_pins] east $middle_y $row_pitch

# North and south edges: the ring at mid-width, pin for pin at one x, so
# that the hop to the next lane crosses the channel straight
set ring_in_pins [concat ring_in_valid [bus ring_in_data 32] {scan_in[8]}]
set ring_out_pins [concat ring_out_valid [bus ring_out_data 32] {scan_out[8]}]
place_pin_group $ring_in_pins north $middle_x $column_pitch
place_pin_group $ring_out_pins south $middle_x $column_pitch

# Chains 0 to 7 enter and leave at the centre of their eighth of the width
set strip [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x [expr {$margin_x + ($chain + 0.5) * $strip}]
  place_edge_pin "scan_in\[$chain\]" north $x
  place_edge_pin "scan_out\[$chain\]" south $x
}

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: pins left unplaced: $unplaced"
}

# Report the floorplan
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: die %.2f x %.2f um, core %.0f um2" $die_width $die_height $core_area]
puts [format "floorplan: cells %.0f um2 (%.1f%%, target %.0f%%), with taps %.1f%%" $cell_area \
  [expr {100 * $cell_area / $core_area}] [expr {100 * $target_utilization}] \
  [expr {100 * ($cell_area + $tap_area) / $core_area}]]

write_db $build/2_floorplan.odb

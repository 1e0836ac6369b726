# Tile settings

set design edt_tile
set func_sdc constraints/edt_tile_func.sdc
set shift_sdc constraints/edt_tile_shift.sdc

# Outline
# The die is built from the lane stack: four lanes, three channels and a strip of
# rows above and below it, inside the die margin, and is twice as wide as it is tall.
# The lane outline is read from the lane's own settings, and the floorplan stops if the
# lane's abstract differs from it. The die margin east of the core is the routing gap
# for the east banks' side-edge met3 pins, so that the east bank column can sit flush
# with the core.
set lane_settings [interp create]
$lane_settings eval {source flow/edt_lane/settings.tcl}
set lane_width [$lane_settings eval {set die_width}]
set lane_height [$lane_settings eval {set die_height}]
interp delete $lane_settings
set lane_channel 27.2
set edge_strip 27.2
set margin_x 10.12
set margin_y 10.88
set east_gap 30.0
set die_height [expr {2 * $margin_y + 4 * $lane_height + 3 * $lane_channel + 2 * $edge_strip}]
set die_width [expr {2 * $die_height}]
# The west strip carries the pixel broadcast north and south to the lanes. At
# 70 um its vertical tracks were full, and the router took broadcast and repair
# nets up to 5 mm around the lanes.
set west_strip 116.0
set column_gap 60.0
set bank_gap_min 60.0
set write_strip 55.0
set macro_halo 2.0

# The core grid keeps its met4 straps and met1 rails this far from the banks,
# and the rows in that margin are cut. With the straps ending 1.2 um from the
# south banks' pin edge, the router left met4 spacing faults at nine of their pins.
set bank_clearance 4.0

# Macros
set lane_master edt_lane
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Routing and power
# The met5 straps are the tile's supply pins.
set signal_layers met1-met5
# The clocks route on met4 and met5 only, so that they cross the lane stack
# over the lanes on met5. On met3 the global router took a delay-buffer hop
# of 350 um around two lanes and back through a channel (3.7 mm, 0.82 pF).
set clock_layers met4-met5
set top_signal_layer met5
set supply_nets {vccd1 vssd1}
set strap_layer met5
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Scan
set core_chains 8
set ring_chain 8

# Placement
# Utilization counts cells, taps and macros over the core, so the macros set most of it.
set place_density 0.55
set utilization_window {0.60 0.80}
set pin_tolerance 3.0

# Repair on extracted wires
# The last hold repair keeps this margin, since the reroute after it has
# moved hold by up to 0.08 ns at ff.
set hold_margin 0.12

# Routed repair
# Each repair step routes only the nets that it changed (touched), or
# every net again from the guides (all), or chooses by the count (auto)
set reroute_scheme auto
set reroute_net_limit 100

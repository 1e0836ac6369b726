# Lane power grid

source flow/common/setup.tcl
source flow/edt_lane/settings.tcl
set build $::env(BUILD)

open_stage $build/2_floorplan.odb
lassign $supply_nets power ground
connect_supplies $power $ground

# Build met1 rails and met4 straps; the straps are the lane's supply pins,
# which the tile joins from its met5 straps
set_voltage_domain -name CORE -power $power -ground $ground
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers [list met1 $strap_layer]
pdngen

# Check both nets reach every rail
foreach net $supply_nets {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb

# Bad tile for the check's self-test

# Widen the channel under lane 0 to 37.2 um, and feed lane 1's chain 0 from
# the tile's scan_in pin so that the chain skips the top and lane 0
read_db build/edt_tile/5_place.odb
set block [ord::get_db_block]
set lane [$block findInst u_lane0]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y + 10000}]
puts "make_bad_tile: u_lane0 moved 10 um north"

set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
set entry [[$block findInst u_lane1] findITerm "scan_in\[0\]"]
$entry disconnect
$entry connect $scan_in
puts "make_bad_tile: u_lane1/scan_in\[0\] tied to the scan_in\[0\] port"
write_db $::env(BAD_ODB)
puts "make_bad_tile: wrote $::env(BAD_ODB)"

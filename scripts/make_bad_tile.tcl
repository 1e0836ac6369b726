# Bad tile for the check's self-test

# Widen the channel under lane 0 to 37.2 um, and move the scan_in[0] net from
# lane 0 to lane 1 so that chain 0 skips lane 0
read_db build/edt_tile/5_place.odb
set block [ord::get_db_block]
set lane [$block findInst u_lane0]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y + 10000}]
puts "make_bad_tile: u_lane0 moved 10 um north"

set skipped [$lane findITerm "scan_in\[0\]"]
set entry [[$block findInst u_lane1] findITerm "scan_in\[0\]"]
set scan_in [$skipped getNet]
$skipped disconnect
$entry disconnect
$entry connect $scan_in
puts "make_bad_tile: u_lane1/scan_in\[0\] moved to [$scan_in getName], which fed u_lane0/scan_in\[0\]"
write_db $::env(BAD_ODB)
puts "make_bad_tile: wrote $::env(BAD_ODB)"

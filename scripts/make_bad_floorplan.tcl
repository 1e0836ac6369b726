# Bad floorplan for the check's self-test

# Move cand_valid from the east edge to the west edge, low down where no
# other pin sits
read_db build/edt_lane/4_gpl.odb
place_pin -pin_name cand_valid -layer met3 -location {0 20} -pin_size {1.2 0.3} -force_to_die_boundary
puts "make_bad_floorplan: cand_valid moved to the west edge"
write_db $::env(BAD_ODB)
puts "make_bad_floorplan: wrote $::env(BAD_ODB)"

# Bad copy of the changed lane

read_db $::env(ODB)
set block [ord::get_db_block]
set count $::env(SHIFT_CELLS)

# Move frozen logic cells one site east, fill and taps aside
set moved 0
foreach inst [$block getInsts] {
  if {$moved == $count} break
  set master [[$inst getMaster] getName]
  if {[string match *__fill_* $master] || [string match *__tap* $master] || [string match eco_class_three_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 460}] $y
  incr moved
}
write_db $::env(BAD_ODB)
puts "shift_cells: moved $moved cells into $::env(BAD_ODB)"

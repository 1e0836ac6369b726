# Hand-off netlists

set odb $::env(HANDOFF_ODB)
set netlist $::env(HANDOFF_NETLIST)
set power_netlist $::env(HANDOFF_POWER_NETLIST)

read_db $odb
set block [ord::get_db_block]

# List the masters without a signal pin (taps, fill, decaps)
# They have no timing view and no logic, so a timer would link them as
# black boxes. Only the netlist with supply pins keeps them, for LVS.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { dict set physical [$master getName] 1 }
}
puts "netlist: [$block getName] has [llength [$block getInsts]] instances, physical-only masters [dict keys $physical]"

# Write both netlists
write_verilog -remove_cells [dict keys $physical] $netlist
puts "netlist: wrote $netlist"
write_verilog -include_pwr_gnd $power_netlist
puts "netlist: wrote $power_netlist"

include = "signoff/edt_lane.limits.toml"
design = "designs/edt_lane_class_three.json"

# The bench, coverage, mutants and gate-level runs of the class-three change
# (Mondego-EDT plan, Late change). The RTL, model and bench are the frozen
# ones with the patches of eco/ applied by make in build/eco. The gate-level
# runs take the change's synthesized netlist and the changed routed lane.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[files]
synth = "build/eco/1_synth.v"
odb = "build/edt_lane_eco/8_final.odb"

[[mode]]
name = "func"
sdc = ["constraints/edt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_lane_shift.sdc"]

# Scan is added at the floorplan: scan_in and scan_out are rewired, and
# scan_en reaches every SCE pin
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for a scan flop and stitches the chains after synthesis"

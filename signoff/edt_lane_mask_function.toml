include = "signoff/edt_lane.limits.toml"
design = "designs/edt_lane_mask.json"

# The bench, coverage, mutants and gate-level runs of the lane mask
# (Mondego-EDT plan, Lane mask). The RTL, model and bench are the frozen
# ones with the class-three patches and then the lane-mask patches of eco/
# applied by make in build/mask. The gate-level runs take the patched
# synthesized netlist and the lane after the lane-mask ECO.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[files]
synth = "build/mask/1_synth.v"
odb = "build/edt_lane_mask/8_final.odb"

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

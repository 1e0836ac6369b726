# Tile synthesis

yosys -import

# read the cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -overwrite -setattr liberty_cell -lib $::env(TILE_SRAM_LIB)

# Read the lane as a black box with its RTL's ports, which its abstract shares.
read_slang --top edt_lane -D SYNTHESIS --ignore-assertions {*}$::env(TILE_LANE_RTL)
blackbox edt_lane

source flow/synth.tcl

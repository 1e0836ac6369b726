# Tile clock arrivals and spread, release 2.0

source flow/common/setup.tcl
source flow/edt_tile_2/settings.tcl
source flow/edt_tile/views.tcl
source flow/edt_tile/cts_regions.tcl
source flow/edt_tile_2/clock_tree.tcl

# Read the final tile and its extracted wires
open_stage $build/8_final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $clock_sdc
foreach corner $corners {
  read_spef -corner $corner $build/8_final_$corner.spef
}

# Report each region against the lanes' registers, and the top's spread
find_outlines
report_region_arrivals final
report_register_spread final
clock_path_slew final

# Tile clock arrivals by region

source flow/common/setup.tcl
source flow/edt_tile/settings.tcl
source flow/edt_tile/views.tcl
source flow/edt_tile/cts_regions.tcl

# Read the final tile and its extracted wires
open_stage $build/8_final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner $corners {
  read_spef -corner $corner $build/8_final_$corner.spef
}

# Report each region's mean arrival against the lanes' registers
find_outlines
report_region_arrivals final

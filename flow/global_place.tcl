# Global placement and scan stitching

set stage_input 2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl

global_placement -timing_driven -density $place_density

scan_stitch
global_connect

check_supply_pins
check_constraints
save_stage 3_global_place
write_verilog -remove_cells $tap_cell $build_dir/3_global_place.v

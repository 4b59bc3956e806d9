# Release 1.1 ECO, last step: fill around the new cells, supply pins, and the
# final database

source flow/polar_tx_eco.cfg.tcl
set stage_input 8_eco_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/report.tcl

filler_placement $fill_cells
check_placement
global_connect
check_supply_pins

save_stage 8_eco
copy_result $build_dir/8_eco.odb $build_dir/final.odb
copy_result $build_dir/8_eco.def $build_dir/final.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report 8_eco

# Release 1.2 ECO, last step: fill around the spares, supply pins, and the
# final database

source flow/polar_tx_spare.cfg.tcl
set stage_input 8_spare_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/report.tcl
foreach mode [dict keys $mode_constraints] {
    read_sdc -mode $mode $transition_constraints
}

filler_placement $fill_cells
check_placement
global_connect
check_supply_pins

save_stage 8_spare
copy_result $build_dir/8_spare.odb $build_dir/final.odb
copy_result $build_dir/8_spare.def $build_dir/final.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report 8_spare

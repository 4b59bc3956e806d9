# ECO on the routed layout: the last setup, hold, slew and capacitance misses

set stage_input 7_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/tool_options.tcl
source flow/report.tcl

proc routed_misses {} {
    set misses 0
    foreach scene $::scenes {
        foreach side {max min} {
            lassign [scene_slack $scene $side] worst total failing
            incr misses $failing
        }
    }
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    incr misses [sta::max_fanout_violation_count]
    return $misses
}

# spare tie stubs, mended on a derivative that asks for it
set tie_stub_changes 0
if {$tie_stub_repair} {
    source flow/tie_stubs.tcl
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set misses [routed_misses]
puts "eco: $misses misses on the routed layout"

# With nothing to fix the routed layout is passed on unchanged.
if {$misses == 0 && $tie_stub_changes == 0} {
    copy_result $build_dir/7_route.odb $build_dir/8_eco.odb
    copy_result $build_dir/7_route.def $build_dir/8_eco.def
    copy_result $build_dir/7_route.odb $build_dir/final.odb
    copy_result $build_dir/7_route.def $build_dir/final.def
    stage_report 8_eco
    exit
}

# one round of repair on the extracted layout
# Only new and resized cells may move, so the cells around them are locked
# for the legalizer and freed again after it.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked [$inst getName]
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 {*}[tool_options detailed_route]
tool_step after_detailed_route
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

filler_placement $fill_cells
check_placement
global_connect
check_supply_pins

save_stage 8_eco
copy_result $build_dir/8_eco.odb $build_dir/final.odb
copy_result $build_dir/8_eco.def $build_dir/final.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: [routed_misses] misses after the round"
stage_report 8_eco

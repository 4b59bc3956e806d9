# Global routing, repair on global routes, antennas, detailed routing, fill

set stage_input 5_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/tool_options.tcl
source flow/report.tcl

# macro pin columns
# Where an M5 track lies on the inner edge of a macro's edge pins, the router
# drops onto the pin from M5, and the M4 landing reaches into the macro's
# supply stripes. A blockage on M5 over each pin column makes it come in
# along M4.
set m5 [[[$block getDataBase] getTech] findLayer M5]
set reach [$block micronsToDbu $pin_column_reach]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    odb::dbObstruction_create $block $m5 [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2
}

# global routing
# Any overflow stops the stage, since detailed routing would then leave
# shorts and take far longer.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
stage_report 6_global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
stage_report 6_global_route_repaired
save_stage 6_global_route

# antennas
set antenna_count [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin 10
    check_placement
}

# detailed routing
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1 {*}[tool_options detailed_route]
tool_step after_detailed_route
check_antennas -report_file $build_dir/reports/antenna.rpt

# fill
filler_placement $fill_cells
check_placement
global_connect
check_supply_pins

# The DEF is written before extraction, which drops the router's patches.
# final.odb and final.def stand for the layout until the ECO stage rewrites
# them.
save_stage 7_route
copy_result $build_dir/7_route.odb $build_dir/final.odb
copy_result $build_dir/7_route.def $build_dir/final.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report 7_route

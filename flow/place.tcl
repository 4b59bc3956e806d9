# Design repair, detailed placement and the placed timing at the slow corner

set stage_input 3_global_place.odb
source flow/setup.tcl

# One tie cell for each load, placed beside it, in place of buffer trees
# behind the few that synthesis left.
repair_tie_fanout

# Sign-off wants a buffer at every port that switches. Constant ports and
# clock inputs are left to the power-on state and the clock tree.
buffer_ports

estimate_parasitics -placement
# scan_en is held by case analysis in both modes, so it is buffered only when
# asked for, and it reaches every scan flop.
repair_design -case_ports
detailed_placement
check_placement -verbose

# spare clusters, where the settings name a script for them
if {$spare_script ne ""} {
    source $spare_script
}
global_connect
check_supply_pins

save_stage 4_place

# placed timing, ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/place_timing.txt
set summary [list [format "%-10s %10s %10s %10s" clock period WNS TNS]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
    }
    lappend summary [format "%-10s %10.1f %10.1f %10.1f" $name [sta::time_sta_ui [$clock period]] $wns $tns]
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
    }
}

set text [join $summary \n]
append text "\nplaced cells without taps and fill: $cells\n"
puts $text
set channel [open $report w]
puts $channel $text
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -fields {fanout cap slew} >> $report
}
report_design_area >> $report

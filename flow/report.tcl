# Stage report: slack by scene, clock latency and skew, limits, area

proc scene_slack {scene side} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst 0.0
    }
    return [list $worst $total $failing]
}

proc stage_report {name} {
    set lines [list [format "%-10s %10s %10s %8s %10s %10s %8s" scene WNS TNS failing hold "hold TNS" failing]]
    foreach scene $::scenes {
        lassign [scene_slack $scene max] wns tns setup_failing
        lassign [scene_slack $scene min] whs ths hold_failing
        lappend lines [format "%-10s %10.1f %10.1f %8d %10.1f %10.1f %8d" \
            $scene $wns $tns $setup_failing $whs $ths $hold_failing]
    }

    set area 0.0
    set cells 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr cells
            set area [expr {$area + [$::block dbuToMicrons [$master getWidth]] * [$::block dbuToMicrons [$master getHeight]]}]
        }
    }
    lappend lines [format "placed cells without taps and fill: %d, %.1f um2" $cells $area]

    set text [join $lines \n]
    puts $text
    file mkdir $::build_dir/reports
    set report $::build_dir/reports/${name}_timing.txt
    set channel [open $report w]
    puts $channel $text
    close $channel
    foreach scene $::scenes {
        report_clock_latency -scenes $scene >> $report
        report_clock_skew -scenes $scene >> $report
        report_clock_skew -hold -scenes $scene >> $report
    }
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 5 -format end >> $report
        report_checks -path_delay $side -fields {slew cap fanout} >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Clock tree report of polar_tx: one mode and corner, or the summary of all

# summary
# Under tclsh, CLOCK_PARTS names the part of every mode and corner. A part
# that is missing or cut short fails like a miss.
if {[info exists ::env(CLOCK_PARTS)]} {
    set text ""
    set misses {}
    set absent {}
    set rules 0
    foreach part [split $::env(CLOCK_PARTS) ,] {
        if {![file exists $part]} {
            lappend absent "FAIL [file rootname [file tail $part]]: no report, the run did not finish"
            lappend misses [lindex $absent end]
            continue
        }
        set channel [open $part]
        set part_text [read $channel]
        close $channel
        append text $part_text \n
        if {![regexp -line {^end of part$} $part_text]} {
            lappend absent "FAIL [file rootname [file tail $part]]: the report stops short"
            lappend misses [lindex $absent end]
        }
        foreach line [split $part_text \n] {
            if {[string match "PASS *" $line]} {
                incr rules
            } elseif {[string match "FAIL *" $line]} {
                incr rules
                lappend misses $line
            }
        }
    }
    if {[llength $misses] || $rules == 0} {
        set verdict "clock report: FAIL, [llength $misses] misses in $rules rules, first [lindex $misses 0]"
    } else {
        set verdict "clock report: PASS, $rules rules in [llength [split $::env(CLOCK_PARTS) ,]] modes and corners"
    }
    set channel [open $::env(CLOCK_REPORT) w]
    puts -nonewline $channel $text
    foreach miss $absent {
        puts $channel $miss
    }
    puts $channel $verdict
    close $channel
    puts "$verdict ($::env(CLOCK_REPORT))"
    exit [expr {[llength $misses] || $rules == 0}]
}

set part_file $::env(CLOCK_PART)
set spef_file [file rootname $part_file].spef
source scripts/load_timing.tcl
set name ${mode}_$corner

# limits in ps
set insertion_cap {clk_tx 350 clk_half 420 clk_qtr 420}
set skew_cap 80
set pair_cap 80
set pair_target 60

set lines {}
set rule_lines {}
proc examples {names} {
    return [expr {[llength $names] ? ": [join [lrange $names 0 2] {, }]" : ""}]
}

proc rule {rule_name ok detail} {
    if {$ok} {
        lappend ::rule_lines "PASS ${rule_name}_$::name $detail"
    } else {
        lappend ::rule_lines "FAIL ${rule_name}_$::name: $detail"
    }
}

lassign [walk_clock clk_tx root] tx_sinks tree_pins
lassign [walk_clock aclk aclk] aclk_sinks aclk_pins
set tree_of {}
set macro_pins {}
dict for {pin entry} [dict merge $tx_sinks $aclk_sinks] {
    lassign $entry tree macro
    dict set tree_of $pin $tree
    if {$macro} {
        dict set macro_pins $pin 1
    }
}

# The shift clock enters at both roots, so its walk must reach the same sinks.
if {$mode eq "shift"} {
    lassign [walk_clock scan_clk shift] shift_sinks tree_pins
    set unreached [lmap pin [dict keys $tree_of] {
        expr {[dict exists $shift_sinks $pin] ? [continue] : $pin}
    }]
    set stray [lmap pin [dict keys $shift_sinks] {
        expr {[dict exists $tree_of $pin] ? [continue] : $pin}
    }]
    rule shift_reach [expr {[llength $unreached] == 0 && [llength $stray] == 0}] \
        "[llength $unreached] sinks without scan_clk[examples $unreached],\
        [llength $stray] scan_clk sinks outside the trees[examples $stray]"
} else {
    lappend tree_pins {*}$aclk_pins
}

# insertion
# Arrivals are the rising arrivals at the clock pins, counted from the clock
# port. The caps are judged on the late arrivals with the sign-off corners'
# OCV derates, and the arrivals without derates are shown beside them.
set sink_pins {}
set arrival {}
set late_arrival {}
set early_arrival {}
dict for {pin tree} $tree_of {
    set sta_pin [sta::find_pin $pin]
    dict set late_arrival $pin [get_property $sta_pin arrival_max_rise]
    dict set early_arrival $pin [get_property $sta_pin arrival_min_rise]
}
unset_timing_derate
set stray_clock {}
set unclocked {}
set by_tree {}
dict for {pin tree} $tree_of {
    set sta_pin [sta::find_pin $pin]
    # A macro's write clock launches nothing, so the timer does not call it a
    # register clock.
    set clock_pin [expr {[dict exists $macro_pins $pin] ? "is_clock" : "is_register_clock"}]
    if {![get_property $sta_pin $clock_pin]} {
        lappend stray_clock $pin
        continue
    }
    set value [get_property $sta_pin arrival_max_rise]
    set late [dict get $late_arrival $pin]
    set early [dict get $early_arrival $pin]
    if {![string is double -strict $value] || abs($value) > 1e6
        || ![string is double -strict $late] || abs($late) > 1e6
        || ![string is double -strict $early] || abs($early) > 1e6} {
        lappend unclocked $pin
        continue
    }
    if {$mode eq "func"} {
        set clocks [lmap clock [get_property $sta_pin clocks] { get_name $clock }]
        set expected [expr {$tree eq "root" ? "clk_tx" : $tree}]
        if {$clocks ne [list $expected]} {
            lappend stray_clock "$pin ($clocks, tree $tree)"
            continue
        }
    }
    dict set sink_pins $pin $sta_pin
    dict set arrival $pin $value
    dict lappend by_tree $tree $pin
}
rule clock_pins [expr {[llength $stray_clock] == 0}] \
    "[llength $stray_clock] tree ends that are no clock pin or see another clock[examples $stray_clock]"
rule clocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] sinks that no clock edge reaches[examples $unclocked]"

lappend lines "$name: [file tail $db_file] with parasitics $parasitics"
lappend lines ""
if {$mode eq "shift"} {
    lappend lines "insertion from scan_clk, ps"
} else {
    lappend lines "insertion from clk_tx (aclk tree from aclk), ps"
}
lappend lines "late: latest sink with the 5% late OCV derate, judged against the cap"
lappend lines [format "%-9s %6s %8s %8s %8s %8s %6s %8s %6s" tree sinks min mean max late cap skew cap]
foreach tree {clk_tx clk_half clk_qtr aclk root} {
    if {![dict exists $by_tree $tree]} {
        rule sinks_$tree 0 "the $tree tree has no sinks"
        continue
    }
    set values [lmap pin [dict get $by_tree $tree] { dict get $arrival $pin }]
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set latest [lindex [lsort -real -decreasing -index 1 [lmap pin [dict get $by_tree $tree] {
        list $pin [dict get $late_arrival $pin]
    }]] 0]
    lassign $latest latest_pin late_high
    set cap -
    if {[dict exists $insertion_cap $tree]} {
        set cap [dict get $insertion_cap $tree]
        rule insertion_$tree [expr {$late_high <= $cap}] \
            [format "%.1f ps with the late derate (%.1f without), cap %d, latest %s" \
                $late_high $high $cap $latest_pin]
    }
    # The root group drives only the gate enables, so it has no skew cap.
    set tree_skew_cap -
    if {$tree ne "root"} {
        set tree_skew_cap $skew_cap
        rule skew_$tree [expr {$skew <= $skew_cap}] [format "%.1f ps, cap %d" $skew $skew_cap]
    }
    lappend lines [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %6s %8.1f %6s" \
        $tree [llength $values] $low $mean $high $late_high $cap $skew $tree_skew_cap]
}

# pairs between ratios
# The pairs come from the timing graph: every register or macro of one tree
# that captures a path from another tree, with each register behind it. Clock
# gate enables are timed as gating checks and are no pairs. In shift mode
# every chain stays inside one tree, so only the trees are judged.
proc tree_pins_of {tree} {
    return [lmap pin [dict get $::by_tree $tree] { dict get $::sink_pins $pin }]
}

set sink_of_inst {}
dict for {pin tree} $tree_of {
    if {[dict exists $sink_pins $pin]} {
        dict set sink_of_inst [file dirname $pin] $pin
    }
}

if {$mode eq "func"} {
    lappend lines ""
    lappend lines "pairs between ratios, |launch - capture|, ps"
    lappend lines "derated: the larger of late launch - early capture and late capture - early launch,"
    lappend lines "with the OCV derates and no common-path credit"
    lappend lines [format "%-9s %-9s %6s %8s %8s %8s  %s" launch capture pairs "over $pair_target" worst derated "worst pair"]
    set ratio_trees {clk_tx clk_half clk_qtr}
    foreach launch $ratio_trees {
        foreach capture $ratio_trees {
            if {$launch eq $capture} {
                continue
            }
            set paths [find_timing_paths -from [tree_pins_of $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
            set pairs 0
            set over_target 0
            set worst -1.0
            set worst_derated -1.0
            set worst_pair ""
            foreach path $paths {
                set endpoint [get_property $path endpoint]
                if {[get_property $endpoint is_port]} {
                    continue
                }
                set inst [file dirname [get_full_name $endpoint]]
                if {![dict exists $sink_of_inst $inst]} {
                    continue
                }
                set capture_pin [dict get $sink_of_inst $inst]
                if {[dict get $tree_of $capture_pin] ne $capture} {
                    continue
                }
                foreach start [get_fanin -to $endpoint -startpoints_only] {
                    set launch_pin [get_full_name $start]
                    if {![dict exists $tree_of $launch_pin] || [dict get $tree_of $launch_pin] ne $launch
                        || ![dict exists $arrival $launch_pin]} {
                        continue
                    }
                    set difference [expr {abs([dict get $arrival $launch_pin] - [dict get $arrival $capture_pin])}]
                    set derated [expr {max([dict get $late_arrival $launch_pin] - [dict get $early_arrival $capture_pin],
                        [dict get $late_arrival $capture_pin] - [dict get $early_arrival $launch_pin])}]
                    set worst_derated [expr {max($worst_derated, $derated)}]
                    incr pairs
                    if {$difference > $pair_target} {
                        incr over_target
                    }
                    if {$difference > $worst} {
                        set worst $difference
                        set worst_pair "$launch_pin to $capture_pin"
                    }
                }
            }
            if {$pairs == 0} {
                lappend lines [format "%-9s %-9s %6d %8s %8s %8s  %s" $launch $capture 0 - - - "no register path"]
                continue
            }
            lappend lines [format "%-9s %-9s %6d %8d %8.1f %8.1f  %s" \
                $launch $capture $pairs $over_target $worst $worst_derated $worst_pair]
            rule pairs_${launch}_to_$capture [expr {$worst <= $pair_cap}] \
                [format "worst %.1f ps, cap %d, %d of %d pairs over the %d ps target" \
                    $worst $pair_cap $over_target $pairs $pair_target]
        }
    }

    # The root group is measured apart: its paths run to and from the gate
    # enables and the reset capture, and hold on them is timed.
    set root_pairs 0
    set root_worst 0.0
    foreach pin [dict get $by_tree root] {
        set inst [file dirname $pin]
        foreach path [find_timing_paths -to [sta::find_instance $inst] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
            foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only] {
                set launch_pin [get_full_name $start]
                if {[dict exists $arrival $launch_pin]} {
                    incr root_pairs
                    set root_worst [expr {max($root_worst, abs([dict get $arrival $launch_pin] - [dict get $arrival $pin]))}]
                }
            }
        }
    }
    lappend lines [format "root group, apart: %d pairs into it, worst %.1f ps" $root_pairs $root_worst]
}

# clock-tree slew
# A clock-path limit counts only if the constraints set one, and then at
# every pin of the tree.
set slew_limit {}
foreach sdc_file $sdc_files {
    set channel [open $sdc_file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
            continue
        }
        if {![regexp {\s(\d+(\.\d+)?)\s} "$line " -> value]} {
            error "$sdc_file: no value in '$line'"
        }
        set clock_names {}
        if {[regexp {get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> listed]} {
            set clock_names $listed
        } elseif {[string match {*all_clocks*} $line]} {
            set clock_names [lmap clock [all_clocks] { get_name $clock }]
        } else {
            error "$sdc_file: no clocks in '$line'"
        }
        foreach clock $clock_names {
            if {![dict exists $slew_limit $clock] || $value < [dict get $slew_limit $clock]} {
                dict set slew_limit $clock $value
            }
        }
    }
    close $channel
}

set tree_pins [lsort -unique $tree_pins]
set worst_slew 0.0
set worst_slew_pin ""
set over {}
foreach pin $tree_pins {
    set sta_pin [sta::find_pin $pin]
    set slew [get_property $sta_pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at $pin"
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin
    }
    foreach clock [get_property $sta_pin clocks] {
        set clock_name [get_name $clock]
        if {[dict exists $slew_limit $clock_name] && $slew > [dict get $slew_limit $clock_name]} {
            lappend over [format "%s %.1f ps over %s" $pin $slew [dict get $slew_limit $clock_name]]
            break
        }
    }
}
lappend lines ""
if {[dict size $slew_limit]} {
    set limit_text "clock-path limit [join [lmap {clock value} $slew_limit { format "%s %s" $clock $value }] {, }] ps"
    rule clock_slew [expr {[llength $over] == 0}] "[llength $over] pins over the limit[examples $over]"
} else {
    set limit_text "the constraints set no clock-path limit"
}
lappend lines [format "clock-tree slew: %d pins, worst %.1f ps at %s, %s" \
    [llength $tree_pins] $worst_slew $worst_slew_pin $limit_text]

# every sink
set detail [file rootname $part_file].tsv
set channel [open $detail w]
puts $channel "pin\ttree\tarrival_ps\tlate_ps\tearly_ps"
foreach pin [lsort [dict keys $arrival]] {
    puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f" $pin [dict get $tree_of $pin] [dict get $arrival $pin] \
        [dict get $late_arrival $pin] [dict get $early_arrival $pin]]
}
close $channel

lappend lines ""
lappend lines {*}$rule_lines
lappend lines "end of part"
set channel [open $part_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

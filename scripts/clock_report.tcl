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
# every tree pin that sees the clock. The recorded set_max_transition calls
# are read as the timer reads them: without -clock_path or -data_path a call
# covers the clock path too, a name stands for the clocks it matches, and a
# later limit on a clock replaces an earlier one. A call that cannot be read
# stops the report.
set slew_limit {}
foreach call $max_transition_calls {
    lassign $call sdc_file arguments
    set flags {}
    set values {}
    foreach argument $arguments {
        if {$argument in {-clock_path -data_path -rise -fall}} {
            dict set flags $argument 1
        } else {
            lappend values $argument
        }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "$sdc_file: cannot read set_max_transition $arguments"
    }
    if {[dict exists $flags -data_path] && ![dict exists $flags -clock_path]} {
        continue
    }
    lassign $values value objects
    if {[llength $objects] == 0} {
        error "$sdc_file: set_max_transition $arguments names no object"
    }
    set transitions {rise fall}
    if {[dict exists $flags -rise] || [dict exists $flags -fall]} {
        set transitions [lmap transition $transitions {
            expr {[dict exists $flags -$transition] ? $transition : [continue]}
        }]
    }
    foreach object $objects {
        set type [sta::object_type $object]
        if {$type eq "Clock"} {
            set clocks [list [get_name $object]]
        } elseif {$type eq ""} {
            set clocks [lmap clock [get_clocks -quiet $object] { get_name $clock }]
        } else {
            set clocks {}
        }
        if {[llength $clocks] == 0} {
            if {[dict exists $flags -clock_path]} {
                error "$sdc_file: set_max_transition -clock_path on [expr {$type eq "" ? "'$object'" : "a $type"}],\
                    which is no clock"
            }
            continue
        }
        foreach clock $clocks {
            foreach transition $transitions {
                dict set slew_limit $clock $transition $value
            }
        }
    }
}

# Writes a clock's limit as one figure, or rise/fall where they differ.
proc limit_figure {clock} {
    if {![dict exists $::slew_limit $clock]} {
        return -
    }
    set limits [dict get $::slew_limit $clock]
    set figures [lmap transition {rise fall} {
        expr {[dict exists $limits $transition] ? [format %g [dict get $limits $transition]] : "-"}
    }]
    return [expr {[lindex $figures 0] eq [lindex $figures 1] ? [lindex $figures 0] : [join $figures /]}]
}

# Sorts a tree pin by the cell it sits on. The test clock muxes are the only
# logic cells on the trees, so every other combinational cell counts as one.
proc pin_kind {sta_pin} {
    set instance [get_property $sta_pin instance]
    set master [[$::block findInst [get_full_name $instance]] getMaster]
    set cell [get_property $instance liberty_cell]
    if {[$master isBlock]} {
        return sram
    } elseif {[string match ICG* [$master getName]]} {
        return gate
    } elseif {[$master isSequential]} {
        return register
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return mux
}

set tree_pins [lsort -unique $tree_pins]
set worst_slew 0.0
set worst_slew_pin ""
set over {}
set kind_pins {}
set kind_worst {}
set kind_over {}
foreach pin $tree_pins {
    set sta_pin [sta::find_pin $pin]
    set slews [dict create rise [pin_transition $sta_pin rise] fall [pin_transition $sta_pin fall]]
    set slew [tcl::mathfunc::max {*}[dict values $slews]]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin
    }
    set kind [pin_kind $sta_pin]
    set clocks [lmap clock [get_property $sta_pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        set clocks none
    }

    # the largest excess over any clock's limit at the pin
    set excess 0.0
    set excess_text ""
    foreach clock $clocks {
        set clock_over 0
        if {[dict exists $slew_limit $clock]} {
            dict for {transition limit} [dict get $slew_limit $clock] {
                set margin [expr {[dict get $slews $transition] - $limit}]
                if {$margin > 0} {
                    set clock_over 1
                }
                if {$margin > $excess} {
                    set excess $margin
                    set excess_text [format "%s %.1f ps over %g" $pin [dict get $slews $transition] $limit]
                }
            }
        }
        set key [list $kind $clock]
        dict incr kind_pins $key
        if {![dict exists $kind_worst $key] || $slew > [lindex [dict get $kind_worst $key] 0]} {
            dict set kind_worst $key [list $slew $pin]
        }
        if {$clock_over} {
            dict incr kind_over $key
        }
    }
    if {$excess_text ne ""} {
        lappend over [list $excess $excess_text]
    }
}
set over [lmap entry [lsort -real -decreasing -index 0 $over] { lindex $entry 1 }]
lappend lines ""
if {[dict size $slew_limit]} {
    set limit_text "clock-path limit [join [lmap clock [dict keys $slew_limit] { format "%s %s" $clock [limit_figure $clock] }] {, }] ps"
    rule clock_slew [expr {[llength $over] == 0}] "[llength $over] pins over the limit[examples $over]"
} else {
    set limit_text "the constraints set no clock-path limit"
}
lappend lines [format "clock-tree slew, 10%% to 90%%: %d pins, worst %.1f ps at %s, %s" \
    [llength $tree_pins] $worst_slew $worst_slew_pin $limit_text]

# worst slew by pin kind and clock
lappend lines "worst slew by pin kind and clock, ps between 10% and 90% (limit rise/fall where they differ)"
lappend lines [format "%-9s %-9s %6s %8s %7s %6s  %s" kind clock pins worst limit over "worst pin"]
set clock_order [concat [lmap clock [all_clocks] { get_name $clock }] none]
foreach kind {buffer gate mux sram register} {
    foreach clock $clock_order {
        set key [list $kind $clock]
        if {![dict exists $kind_pins $key]} {
            continue
        }
        lassign [dict get $kind_worst $key] worst pin
        set over_count -
        if {[dict exists $slew_limit $clock]} {
            set over_count [expr {[dict exists $kind_over $key] ? [dict get $kind_over $key] : 0}]
        }
        lappend lines [format "%-9s %-9s %6d %8.1f %7s %6s  %s" \
            $kind $clock [dict get $kind_pins $key] $worst [limit_figure $clock] $over_count $pin]
    }
}

# SRAM clock pins
# The pins are found from the macros of the layout, not from the walks, so a
# pin that no tree reaches is still listed, with clock none.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend sram_pins [list [$inst getName]/[[$iterm getMTerm] getName] $iterm]
        }
    }
}
lappend lines ""
lappend lines "SRAM clock pins: transition between 10% and 90%, rise arrival, and late arrival with the OCV derate, ps"
lappend lines [format "%-8s %-38s %-9s %-46s %-24s %6s %8s %8s" part pin clock driver cell slew arrival late]
foreach entry [lsort -index 0 $sram_pins] {
    lassign $entry pin iterm
    set sta_pin [sta::find_pin $pin]
    set pin [get_full_name $sta_pin]
    set clocks [join [lmap clock [get_property $sta_pin clocks] { get_name $clock }] ,]
    set driver -
    set driver_cell -
    foreach net_iterm [[$iterm getNet] getITerms] {
        if {[$net_iterm isOutputSignal]} {
            set driver [[$net_iterm getInst] getName]
            set driver_cell [[[$net_iterm getInst] getMaster] getName]
        }
    }
    set slew [expr {max([pin_transition $sta_pin rise], [pin_transition $sta_pin fall])}]
    set figures {}
    foreach value [list [get_property $sta_pin arrival_max_rise] \
            [expr {[dict exists $late_arrival $pin] ? [dict get $late_arrival $pin] : "-"}]] {
        lappend figures [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "-"}]
    }
    lassign $figures value late
    lappend lines [format "%-8s %-38s %-9s %-46s %-24s %6.1f %8s %8s" \
        $name $pin [expr {$clocks eq "" ? "none" : $clocks}] $driver $driver_cell $slew $value $late]
}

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

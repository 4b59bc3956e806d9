# Clock sinks of the ECO layout against release 1.0, before fill
#
# tclsh flow/clock_compare.tcl RELEASE_DIR ECO_DIR PARTS LEAF_SINKS REPORT
#
# Both folders hold the clock report's sink tables (PART.tsv) of the same
# parts. Every 1.0 sink must still be there, with its arrival, late and early
# arrival within the tolerances of the ECO settings, the wider one for the
# sinks in LEAF_SINKS, which share a leaf net with new sinks. A sink that
# only the ECO has is a new one, and is listed.

lassign $argv release_dir eco_dir parts leaf_file report
source flow/polar_tx_eco.cfg.tcl
set leaf_sinks {}
set channel [open $leaf_file]
foreach pin [split [string trim [read $channel]] \n] {
    dict set leaf_sinks $pin 1
}
close $channel

proc read_sinks {file} {
    if {![file exists $file]} {
        error "no sink table $file"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "pin\ttree\tarrival_ps\tlate_ps\tearly_ps"} {
        error "$file: unexpected header"
    }
    set sinks {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            error "$file: unreadable line $line"
        }
        dict set sinks [lindex $fields 0] [lrange $fields 1 end]
    }
    return $sinks
}

set lines {}
set misses 0
foreach part [split $parts ,] {
    set old [read_sinks $release_dir/$part.tsv]
    set new [read_sinks $eco_dir/$part.tsv]
    set worst {kept 0.0 leaf 0.0}
    set worst_pin {kept "" leaf ""}
    set lost {}
    dict for {pin values} $old {
        if {![dict exists $new $pin]} {
            lappend lost $pin
            continue
        }
        set kind [expr {[dict exists $leaf_sinks $pin] ? "leaf" : "kept"}]
        foreach before [lrange $values 1 end] after [lrange [dict get $new $pin] 1 end] {
            set change [expr {abs($after - $before)}]
            if {$change > [dict get $worst $kind]} {
                dict set worst $kind $change
                dict set worst_pin $kind $pin
            }
        }
    }

    # latest sink of each tree, before and after
    set latest {}
    foreach {label sinks} [list release $old eco $new] {
        dict for {pin values} $sinks {
            lassign $values tree arrival late
            if {![dict exists $latest $tree $label] || $late > [dict get $latest $tree $label]} {
                dict set latest $tree $label $late
            }
        }
    }

    set status PASS
    if {[dict get $worst kept] > $eco_clock_tolerance || [dict get $worst leaf] > $eco_leaf_tolerance
        || [llength $lost]} {
        set status FAIL
        incr misses
    }
    lappend lines [format "%s %s: %d sinks of 1.0, %d lost, %d new" $status $part \
        [dict size $old] [llength $lost] [expr {[dict size $new] - [dict size $old] + [llength $lost]}]]
    foreach kind {kept leaf} text {"on leaves without new sinks" "sharing a leaf with new sinks"} \
        limit [list $eco_clock_tolerance $eco_leaf_tolerance] {
        lappend lines [format "  largest change %s: %.1f ps (limit %.1f)%s" $text [dict get $worst $kind] $limit \
            [expr {[dict get $worst_pin $kind] eq "" ? "" : " at [dict get $worst_pin $kind]"}]]
    }
    dict for {tree values} $latest {
        lappend lines [format "  %s latest sink with derate: %.1f ps in 1.0, %.1f ps after the ECO" $tree \
            [dict get $values release] [dict get $values eco]]
    }
    dict for {pin values} $new {
        if {![dict exists $old $pin]} {
            lassign $values tree arrival late early
            lappend lines [format "  new sink %s on %s: %.1f ps, late %.1f, early %.1f" $pin $tree $arrival $late $early]
        }
    }
    foreach pin $lost {
        lappend lines "  lost sink $pin"
    }
}

set summary [expr {$misses ? "FAIL, $misses parts with sinks moved or lost" : "PASS"}]
set channel [open $report w]
puts $channel "clock sinks against 1.0: $summary"
puts $channel [join $lines \n]
close $channel
puts "clock sinks against 1.0: $summary ($report)"
exit [expr {$misses ? 1 : 0}]

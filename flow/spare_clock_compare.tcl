# Clock sinks of the 1.2 layout against release 1.1, before fill
#
# tclsh flow/spare_clock_compare.tcl RELEASE_DIR SPARE_DIR PARTS SINK_KINDS REPORT
#
# Both folders hold the clock report's sink tables (PART.tsv) of the same
# parts. Every 1.1 sink must still be there, with its arrival, late and early
# arrival within the tolerances of the 1.2 settings. SINK_KINDS names the
# sinks that share a leaf with a spare flop (leaf), which take the wider
# tolerance, and the SRAM clock pins of the resized buffers (sram), which are
# meant to move and are listed with their change. A sink that only 1.2 has
# is a spare flop, and is listed.

lassign $argv release_dir spare_dir parts kinds_file report
source flow/polar_tx_spare.cfg.tcl
set sink_kind {}
set channel [open $kinds_file]
foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(leaf|sram)\t(\S+)$} $line -> kind pin]} {
        error "$kinds_file: unreadable line $line"
    }
    dict set sink_kind $pin $kind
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

set limits [dict create kept $spare_clock_tolerance leaf $spare_leaf_tolerance]
set lines {}
set misses 0
foreach part [split $parts ,] {
    set old [read_sinks $release_dir/$part.tsv]
    set new [read_sinks $spare_dir/$part.tsv]
    set worst {kept 0.0 leaf 0.0}
    set worst_pin {kept "" leaf ""}
    set sram_lines {}
    set lost {}
    dict for {pin values} $old {
        if {![dict exists $new $pin]} {
            lappend lost $pin
            continue
        }
        set kind [expr {[dict exists $sink_kind $pin] ? [dict get $sink_kind $pin] : "kept"}]
        set after_values [dict get $new $pin]
        if {$kind eq "sram"} {
            lappend sram_lines [format "  SRAM clock pin %s: %.1f to %.1f ps, late %.1f to %.1f, early %.1f to %.1f" $pin \
                [lindex $values 1] [lindex $after_values 1] [lindex $values 2] [lindex $after_values 2] \
                [lindex $values 3] [lindex $after_values 3]]
            continue
        }
        foreach before [lrange $values 1 end] after [lrange $after_values 1 end] {
            set change [expr {abs($after - $before)}]
            if {$change > [dict get $worst $kind]} {
                dict set worst $kind $change
                dict set worst_pin $kind $pin
            }
        }
    }

    # latest sink of each tree, before and after
    set latest {}
    foreach {label sinks} [list release $old spare $new] {
        dict for {pin values} $sinks {
            lassign $values tree arrival late
            if {![dict exists $latest $tree $label] || $late > [dict get $latest $tree $label]} {
                dict set latest $tree $label $late
            }
        }
    }

    set status PASS
    if {[dict get $worst kept] > [dict get $limits kept] || [dict get $worst leaf] > [dict get $limits leaf]
        || [llength $lost]} {
        set status FAIL
        incr misses
    }
    lappend lines [format "%s %s: %d sinks of 1.1, %d lost, %d new" $status $part \
        [dict size $old] [llength $lost] [expr {[dict size $new] - [dict size $old] + [llength $lost]}]]
    foreach kind {kept leaf} text {"on leaves without a spare flop" "sharing a leaf with a spare flop"} {
        lappend lines [format "  largest change %s: %.1f ps (limit %.1f)%s" $text [dict get $worst $kind] \
            [dict get $limits $kind] [expr {[dict get $worst_pin $kind] eq "" ? "" : " at [dict get $worst_pin $kind]"}]]
    }
    lappend lines {*}$sram_lines
    dict for {tree values} $latest {
        lappend lines [format "  %s latest sink with derate: %.1f ps in 1.1, %.1f ps in 1.2" $tree \
            [dict get $values release] [dict get $values spare]]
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
puts $channel "clock sinks against 1.1: $summary"
puts $channel [join $lines \n]
close $channel
puts "clock sinks against 1.1: $summary ($report)"
exit [expr {$misses ? 1 : 0}]

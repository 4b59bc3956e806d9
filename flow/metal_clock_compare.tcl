# Clock sinks of a fix in metal against the release it starts from
#
# tclsh flow/metal_clock_compare.tcl RELEASE_DIR METAL_DIR PARTS REPORT
#
# Both folders hold the clock report's sink tables (PART.tsv) of the same
# parts, and RELEASE_DIR is named release_N after its release. The fix adds
# no sink and moves no cell, so every sink of release N must be there with
# its arrival, late and early arrival within the tolerance of the 1.3
# settings, and no sink may be new.

lassign $argv release_dir metal_dir parts report
source flow/polar_tx_metal.cfg.tcl
set release [string map {release_ ""} [file tail $release_dir]]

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
    set new [read_sinks $metal_dir/$part.tsv]
    set worst 0.0
    set worst_pin ""
    set lost {}
    dict for {pin values} $old {
        if {![dict exists $new $pin]} {
            lappend lost $pin
            continue
        }
        foreach before [lrange $values 1 end] after [lrange [dict get $new $pin] 1 end] {
            set change [expr {abs($after - $before)}]
            if {$change > $worst} {
                set worst $change
                set worst_pin $pin
            }
        }
    }
    set added [lmap pin [dict keys $new] { expr {[dict exists $old $pin] ? [continue] : $pin} }]

    set status PASS
    if {$worst > $metal_clock_tolerance || [llength $lost] || [llength $added]} {
        set status FAIL
        incr misses
    }
    lappend lines [format "%s %s: %d sinks of $release, %d lost, %d new, largest change %.2f ps (limit %.1f)%s" $status $part \
        [dict size $old] [llength $lost] [llength $added] $worst $metal_clock_tolerance \
        [expr {$worst_pin eq "" ? "" : " at $worst_pin"}]]
    foreach pin $lost {
        lappend lines "  lost sink $pin"
    }
    foreach pin $added {
        lappend lines "  new sink $pin"
    }
}

set summary [expr {$misses ? "FAIL, $misses parts with sinks moved, lost or added" : "PASS"}]
set channel [open $report w]
puts $channel "clock sinks against $release: $summary"
puts $channel [join $lines \n]
close $channel
puts "clock sinks against $release: $summary ($report)"
exit [expr {$misses ? 1 : 0}]

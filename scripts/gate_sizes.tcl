# Transition at each register-file clock pin of a routed layout with its
# clock gate at every ICG size, and the clock arrival with the gate as laid
# out, at one mode and corner
#
# TIMING_DB, TIMING_MODE and TIMING_CORNER as for scripts/load_timing.tcl, and
# GATE_SIZES_REPORT for the table. Each gate is swapped in place, so the
# wire of the layout stays as routed, and nothing is written back.

set spef_file [file rootname $::env(GATE_SIZES_REPORT)].spef
source scripts/load_timing.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
if {![llength $macro_clock_gates]} {
    error "the settings name no register-file clock gates"
}

set limit 60.0
set candidates {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}

# gates in front of single macro clock pins
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $macro_clock_gates [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend gates [list [[$driver getInst] getName] [$inst getName]/[[$iterm getMTerm] getName] \
                    [$master getName]]
            }
        }
    }
}
if {[llength $gates] == 0} {
    error "no register-file clock gate found"
}

set channel [open $::env(GATE_SIZES_REPORT) w]
puts $channel "# transition (ps) at each register-file clock pin for each gate size, and its rise arrival (ps) with the gate as laid out, $mode $corner, parasitics $parasitics"
puts $channel "pin\tgate\t[join $candidates \t]\trise arrival"
set worst {}
foreach entry $gates {
    lassign $entry gate pin macro_master
    set flavour [lindex [split [[[$block findInst $gate] getMaster] getName] _] end]
    set kept [get_full_name [get_lib_cells -of_objects [get_cells $gate]]]
    unset_dont_touch [get_cells $gate]
    set row [list $pin $gate]
    foreach candidate $candidates {
        replace_cell [get_cells $gate] ${candidate}_ASAP7_75t_$flavour
        set slew [tcl::mathfunc::max [pin_transition [get_pins $pin] rise] [pin_transition [get_pins $pin] fall]]
        lappend row [format %.1f $slew]
        set key [list $macro_master $candidate]
        dict set worst $key [expr {[dict exists $worst $key] ? max([dict get $worst $key], $slew) : $slew}]
    }
    set kept_cell [lindex [split $kept /] end]
    replace_cell [get_cells $gate] $kept_cell
    dict set kept_size $macro_master [regsub {_ASAP7_75t_.*} $kept_cell {}]
    lappend row [format %.1f [get_property [get_pins $pin] arrival_max_rise]]
    puts $channel [join $row \t]
}
foreach macro_master [lsort -unique [lmap entry $gates { lindex $entry 2 }]] {
    set smallest none
    foreach candidate $candidates {
        if {[dict get $worst [list $macro_master $candidate]] <= $limit} {
            set smallest $candidate
            break
        }
    }
    set size [dict get $kept_size $macro_master]
    set line [format "gate sizes: %s, %s in the layout %.1f ps, smallest ICG within %.0f ps at every pin %s (%.1f ps), ICGx8DC %.1f ps" \
        $macro_master $size [dict get $worst [list $macro_master $size]] $limit $smallest \
        [expr {$smallest eq "none" ? 0.0 : [dict get $worst [list $macro_master $smallest]]}] \
        [dict get $worst [list $macro_master ICGx8DC]]]
    puts $channel "# $line"
    puts $line
}
close $channel

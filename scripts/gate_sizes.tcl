# Transition at each SRAM clock pin of a routed layout with the cell that
# drives it swapped through the kit's sizes, at one mode and corner: the
# register-file clock gates through every ICG size, and the buffers above
# the other pins through every BUF size of their flavour
#
# TIMING_DB, TIMING_MODE and TIMING_CORNER as for scripts/load_timing.tcl, and
# GATE_SIZES_REPORT for the table. Each cell is swapped in place, so the
# wire of the layout stays as routed, and nothing is written back.

set spef_file [file rootname $::env(GATE_SIZES_REPORT)].spef
source scripts/load_timing.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
if {![llength $macro_clock_gates]} {
    error "the settings name no register-file clock gates"
}

# aim
# The aim (ps) comes from GATE_SIZES_AIM, which the make target sets, and not
# from the settings, so each level's target states its own. With an aim the
# smallest sizes are named against it and every SRAM clock pin as laid out
# must be within it. Without one they are named against 60 ps and nothing
# fails, as for 2.1, whose released pins read up to 62 ps on this scale.
set limit 60.0
set aim ""
if {[info exists ::env(GATE_SIZES_AIM)] && $::env(GATE_SIZES_AIM) ne ""} {
    set aim $::env(GATE_SIZES_AIM)
    if {![string is double -strict $aim] || $aim <= 0} {
        error "GATE_SIZES_AIM '$aim' is no transition in ps"
    }
    set limit $aim
}
set candidates {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}

# SRAM clock pins and their drivers
set sram_pins {}
set gates {}
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set driver ""
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [[$net_iterm getInst] getName]
            }
        }
        lappend sram_pins [list $pin $driver]
        if {$driver eq ""} {
            continue
        }
        set driver_master [[$block findInst $driver] getMaster]
        set driver_cell [get_property [get_cells $driver] liberty_cell]
        if {[string match ICG* [$driver_master getName]]} {
            if {[dict exists $macro_clock_gates [$master getName]]} {
                lappend gates [list $driver $pin [$master getName]]
            }
        } elseif {$driver_cell ni {"" NULL} && [get_property $driver_cell is_buffer]} {
            dict lappend buffers $driver [list $pin [$master getName]]
        }
    }
}
if {[llength $sram_pins] == 0} {
    error "no SRAM clock pin found"
}
if {[llength $gates] == 0} {
    error "no register-file clock gate found"
}

# Buffer sizes of one flavour in the kit, smallest first
proc buffer_sizes {flavour} {
    set sizes {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp "^(BUFx\[0-9a-z\]+)_ASAP7_75t_$flavour\$" [$master getName] - size]
                && [llength [get_lib_cells -quiet */[$master getName]]]} {
                lappend sizes [list $size [$master getWidth]]
            }
        }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -dictionary -index 0 $sizes]] { lindex $entry 0 }]
}

# Worst transition (ps) between 10% and 90% at a pin, rise or fall
proc pin_slew {pin} {
    set sta_pin [get_pins $pin]
    return [expr {max([pin_transition $sta_pin rise], [pin_transition $sta_pin fall])}]
}

# gates in front of single macro clock pins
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
        set slew [pin_slew $pin]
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
set summary {}
foreach macro_master [lsort -unique [lmap entry $gates { lindex $entry 2 }]] {
    set smallest none
    foreach candidate $candidates {
        if {[dict get $worst [list $macro_master $candidate]] <= $limit} {
            set smallest $candidate
            break
        }
    }
    set size [dict get $kept_size $macro_master]
    lappend summary [format "gate sizes: %s, %s in the layout %.1f ps, smallest ICG within %.0f ps at every pin %s (%.1f ps), ICGx8DC %.1f ps" \
        $macro_master $size [dict get $worst [list $macro_master $size]] $limit $smallest \
        [expr {$smallest eq "none" ? 0.0 : [dict get $worst [list $macro_master $smallest]]}] \
        [dict get $worst [list $macro_master ICGx8DC]]]
}

# buffers above the other macro clock pins
# A buffer that drives both pins of one macro is swapped once for both.
if {[dict size $buffers]} {
    set first_flavour [lindex [split [[[$block findInst [lindex [dict keys $buffers] 0]] getMaster] getName] _] end]
    set buffer_candidates [buffer_sizes $first_flavour]
    if {[llength $buffer_candidates] == 0} {
        error "the kit has no BUF cell of flavour $first_flavour"
    }
    puts $channel ""
    puts $channel "# transition (ps) at each SRAM clock pin on a buffer for each BUF size, and its rise arrival (ps) with the buffer as laid out, $mode $corner, parasitics $parasitics"
    puts $channel "pin\tbuffer\t[join $buffer_candidates \t]\trise arrival"
    set buffer_worst {}
    set buffer_kept {}
    set buffer_laid_out {}
    dict for {buffer entries} $buffers {
        set flavour [lindex [split [[[$block findInst $buffer] getMaster] getName] _] end]
        set kept_cell [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $buffer]]] /] end]
        unset_dont_touch [get_cells $buffer]
        set rows {}
        foreach entry $entries {
            dict set rows [lindex $entry 0] [list [lindex $entry 0] $buffer]
        }
        foreach candidate $buffer_candidates {
            replace_cell [get_cells $buffer] ${candidate}_ASAP7_75t_$flavour
            foreach entry $entries {
                lassign $entry pin macro_master
                set slew [pin_slew $pin]
                dict lappend rows $pin [format %.1f $slew]
                set key [list $macro_master $candidate]
                dict set buffer_worst $key \
                    [expr {[dict exists $buffer_worst $key] ? max([dict get $buffer_worst $key], $slew) : $slew}]
            }
        }
        replace_cell [get_cells $buffer] $kept_cell
        foreach entry $entries {
            lassign $entry pin macro_master
            dict lappend buffer_kept $macro_master [regsub {_ASAP7_75t_.*} $kept_cell {}]
            set slew [pin_slew $pin]
            dict set buffer_laid_out $macro_master [expr {[dict exists $buffer_laid_out $macro_master]
                ? max([dict get $buffer_laid_out $macro_master], $slew) : $slew}]
            dict lappend rows $pin [format %.1f [get_property [get_pins $pin] arrival_max_rise]]
            puts $channel [join [dict get $rows $pin] \t]
        }
    }
    set largest [lindex $buffer_candidates end]
    foreach macro_master [lsort [dict keys $buffer_kept]] {
        set smallest none
        foreach candidate $buffer_candidates {
            if {[dict get $buffer_worst [list $macro_master $candidate]] <= $limit} {
                set smallest $candidate
                break
            }
        }
        lappend summary [format "buffer sizes: %s, %s in the layout %.1f ps, smallest BUF within %.0f ps at every pin %s (%.1f ps), %s %.1f ps" \
            $macro_master [join [lsort -unique [dict get $buffer_kept $macro_master]] /] \
            [dict get $buffer_laid_out $macro_master] $limit $smallest \
            [expr {$smallest eq "none" ? 0.0 : [dict get $buffer_worst [list $macro_master $smallest]]}] \
            $largest [dict get $buffer_worst [list $macro_master $largest]]]
    }
}

# every SRAM clock pin as laid out
# The aim is judged on the figure as tabled, to 0.1 ps.
puts $channel ""
puts $channel "# transition (ps) and rise arrival (ps) at every SRAM clock pin as laid out, $mode $corner"
puts $channel "pin\tdriver\tcell\ttransition\trise arrival"
set over {}
set worst_pin ""
set worst_slew 0.0
foreach entry [lsort -index 0 $sram_pins] {
    lassign $entry pin driver
    set slew [format %.1f [pin_slew $pin]]
    set cell [expr {$driver eq "" ? "-" : [[[$block findInst $driver] getMaster] getName]}]
    puts $channel [join [list $pin [expr {$driver eq "" ? "-" : $driver}] $cell $slew \
        [format %.1f [get_property [get_pins $pin] arrival_max_rise]]] \t]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
    }
    if {$aim ne "" && $slew > $aim} {
        lappend over [list $pin $slew]
    }
}
if {$aim ne ""} {
    set over [lsort -real -decreasing -index 1 $over]
    if {[llength $over]} {
        lappend summary [format "FAIL sram_clock_aim_%s_%s: %d of %d SRAM clock pins over %g ps as laid out: %s" \
            $mode $corner [llength $over] [llength $sram_pins] $aim \
            [join [lmap entry $over { format "%s %.1f ps" {*}$entry }] {, }]]
    } else {
        lappend summary [format "PASS sram_clock_aim_%s_%s: %d SRAM clock pins within %g ps as laid out, worst %.1f ps at %s" \
            $mode $corner [llength $sram_pins] $aim $worst_slew $worst_pin]
    }
}
foreach line $summary {
    puts $channel "# $line"
    puts $line
}
close $channel
exit [expr {[llength $over] > 0}]

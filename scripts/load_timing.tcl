# One mode and one corner of a database with its clock tree built

source flow/polar_tx.cfg.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set db_file $::env(TIMING_DB)
if {![file exists $db_file]} {
    error "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

# libraries of the corner
# The macros have only a typical view, which serves both corners under the
# derate that the constraints give them.
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}
# Each release names its own macros, so the database tells which.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            read_liberty $lib_dir/[$master getName].lib
        }
    }
}

# slew limits as set
# The timer has no query for the slew limit of a clock, so every
# set_max_transition is recorded with its file, in the order read, and the
# clock report resolves the calls itself.
set max_transition_calls {}
set sdc_file ""
if {[info commands ::timer_set_max_transition] eq ""} {
    rename ::set_max_transition ::timer_set_max_transition
    proc ::set_max_transition {args} {
        lappend ::max_transition_calls [list $::sdc_file $args]
        uplevel 1 [list ::timer_set_max_transition {*}$args]
    }
}

# constraints
# A query that finds nothing is an error, because the timer only warns and
# drops the constraint.
set ::clock_tree_built 1
set sdc_files [list constraints/polar_tx_$mode.sdc]
if {[info exists ::env(TIMING_EXTRA_SDC)] && $::env(TIMING_EXTRA_SDC) ne ""} {
    lappend sdc_files {*}[split $::env(TIMING_EXTRA_SDC) ,]
}
foreach sdc_file $sdc_files {
    utl::teeStringBegin
    read_sdc $sdc_file
    set sdc_messages [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
        error "$sdc_file: $unmatched"
    }
}

# parasitics
# A routed database is extracted into spef_file, which the caller names, and
# a placed one is estimated with the clock wires on the layer that the tree
# step assumes.
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
    set parasitics "from [file tail $::env(TIMING_SPEF)]"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted from the routing"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# transition thresholds
# The timer gives the transition at a pin between the slew thresholds of that
# pin's own library: 10% and 90% of the swing for the standard cells, 20% and
# 80% for the SRAM models. A report that compares pins with each other or
# with one limit scales every figure to 10% and 90% first, which reads an
# SRAM pin's edge a third slower than its own library does.
set transition_span 80.0
set library_spans {}

proc library_span {file} {
    if {[dict exists $::library_spans $file]} {
        return [dict get $::library_spans $file]
    }
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set head [read $channel 200000]
    close $channel
    set span {}
    foreach direction {rise fall} {
        if {![regexp "slew_lower_threshold_pct_$direction\\s*:\\s*(\[0-9.\]+)" $head - lower]
            || ![regexp "slew_upper_threshold_pct_$direction\\s*:\\s*(\[0-9.\]+)" $head - upper]} {
            error "$file gives no slew thresholds for $direction"
        }
        dict set span $direction [expr {$upper - $lower}]
    }
    dict set ::library_spans $file $span
    return $span
}

# Late transition (ps) of one edge at an instance pin, between 10% and 90%
proc pin_transition {sta_pin direction} {
    set slew [get_property $sta_pin slew_max_$direction]
    if {![string is double -strict $slew]} {
        error "no $direction slew at [get_full_name $sta_pin]"
    }
    set cell [get_property [get_property $sta_pin instance] liberty_cell]
    set span [dict get [library_span [get_property $cell filename]] $direction]
    return [expr {$slew * $::transition_span / $span}]
}

# trees
# A sink belongs to the tree of the last root gate above it. The division
# counter sits on the clk_tx root ahead of the gates and forms the root group.
set root_gates {
    u_clkrst.u_gate_tx.u_icg clk_tx
    u_clkrst.u_gate_half.u_icg clk_half
    u_clkrst.u_gate_qtr.u_icg clk_qtr
}
foreach gate [dict keys $root_gates] {
    if {[$block findInst $gate] eq "NULL"} {
        error "no root gate $gate"
    }
}

# Walks forward from a clock port through buffers, muxes and clock gates, and
# returns the sinks with their tree and whether they are macros, every pin on
# the way, and the tree at the input of each clock gate.
proc walk_clock {port tree} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set sinks {}
    set pins {}
    set gates {}
    set seen {}
    set pending [list [list [$bterm getNet] $tree]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net tree
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [get_full_name [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
            lappend pins $pin
            if {![$iterm isInputSignal]} {
                continue
            }
            set gate [string match ICG* [$master getName]]
            if {[$master isBlock] || ([$master isSequential] && !$gate)} {
                dict set sinks $pin [list $tree [$master isBlock]]
                continue
            }
            if {$gate} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    error "the clock from $port reaches the gate input $pin"
                }
                dict set gates [get_full_name [sta::find_instance [$inst getName]]] $tree
            }
            set next $tree
            if {[dict exists $::root_gates [$inst getName]]} {
                set next [dict get $::root_gates [$inst getName]]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
        }
    }
    return [list $sinks $pins $gates]
}

# Netlist of a database for simulation, with its scan chains traced

source flow/polar_tx.cfg.tcl
set db_file $::env(SIM_DB)
set out_dir $::env(SIM_OUT)
if {![file exists $db_file]} {
    error "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

# A damaged copy for the checks' own failure cases.
if {[info exists ::env(SIM_EDIT)] && $::env(SIM_EDIT) ne ""} {
    source $::env(SIM_EDIT)
}

# netlist
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict set physical [$master getName] 1
    }
}
file mkdir $out_dir
write_verilog -remove_cells [dict keys $physical] $out_dir/netlist.v

if {[info exists ::env(SIM_CHAINS)] && !$::env(SIM_CHAINS)} {
    exit
}

# scan chains
# Each chain runs from scan_in to scan_out through SI and QN, and may pass
# buffers and inverters that repair put in. Every SDFH inverts.
proc chain_successor {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $parity]
                }
                continue
            }
            if {[regexp {^(BUF|HB)} $master_name]} {
                set step 0
            } elseif {[regexp {^(INV|CKINV)} $master_name]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$parity ^ $step}]]
                }
            }
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}

set table {}
set order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan_in\[$chain\] is not connected"
    }
    set net [$input getNet]
    set length 0
    set inverted 0
    set members {}
    while 1 {
        set found [chain_successor $net]
        if {[llength $found] != 1} {
            set place [expr {$length ? "after [lindex $members end]" : "at scan_in\[$chain\]"}]
            error "chain $chain has [llength $found] successors $place"
        }
        lassign [lindex $found 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "chain $chain ends at $object"
            }
            break
        }
        set name [$object getName]
        if {[dict get $flops $name]} {
            error "chain $chain meets $name a second time"
        }
        dict set flops $name 1
        lappend members $name
        incr length
        set inverted [expr {$inverted ^ 1}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $chain stops at $name, whose QN is open"
        }
    }
    lappend table [format "%05x" [expr {($inverted << 16) | $length}]]
    puts "scan chain $chain: $length flops, [expr {$inverted ? "inverting" : "not inverting"}], [lindex $members 0] to [lindex $members end]"
    foreach member $members {
        lappend order "$chain\t$member"
    }
}

# Spare flops, which SIM_OFF_CHAIN names by pattern, stay off the chains
# with SI and SE on a tie cell.
set off [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]
set spare_patterns [expr {[info exists ::env(SIM_OFF_CHAIN)] ? $::env(SIM_OFF_CHAIN) : ""}]
set spares {}
foreach name $off {
    foreach pattern $spare_patterns {
        if {[string match $pattern $name]} {
            lappend spares $name
            break
        }
    }
}
foreach name $spares {
    foreach pin {SI SE} {
        set net [[[$block findInst $name] findITerm $pin] getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            error "spare flop $name is on no chain, but its $pin is not tied"
        }
    }
}
set off [lmap name $off { expr {$name in $spares ? [continue] : $name} }]
if {[llength $off]} {
    error "[llength $off] scan flops are on no chain, first [lindex $off 0]"
}
if {[llength $spares]} {
    puts "spare flops: [llength $spares] on no chain, SI and SE tied"
}

set channel [open $out_dir/chains.hex w]
puts $channel [join $table \n]
close $channel
set channel [open $out_dir/chains.tsv w]
puts $channel "chain\tflop"
puts $channel [join $order \n]
close $channel

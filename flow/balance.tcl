# Balancing of the groups of different ratios that exchange data

set exchanging_clocks {clk_tx clk_half clk_qtr}
set balance_scenes [lsearch -all -inline $scenes func_*]

# Clock arrival at a register clock pin, midway between early and late.
proc clock_arrival {pin scene} {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# The gate whose output heads the tree of a register: the first clock gate
# upstream of its clock pin, through buffers and inverters.
proc tree_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_clock_gate $driver]} {
            return $driver
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
                break
            }
        }
        set net $input
    }
    return NULL
}

# The worst pairs of every two trees, over the slow and the fast corner:
# {launch gate, capture gate} to the largest and the smallest difference of
# clock arrival (launch less capture).
proc exchange_pairs {} {
    set pairs {}
    foreach scene $::balance_scenes {
        set arrivals {}
        foreach from $::exchanging_clocks {
            foreach to $::exchanging_clocks {
                if {$from eq $to} {
                    continue
                }
                foreach path [find_timing_paths -from [get_clocks $from] -to [all_registers -data_pins] \
                                  -scenes $scene -path_delay max -group_path_count 100000 \
                                  -endpoint_path_count 50 -unique_paths_to_endpoint] {
                    set start [get_property $path startpoint]
                    set end [get_property $path endpoint]
                    set capture_clock [get_property $path endpoint_clock]
                    if {$capture_clock eq "" || [get_name $capture_clock] ne $to} {
                        continue
                    }
                    if {[$start is_top_level_port] || [$end is_top_level_port]} {
                        continue
                    }
                    set launch [sta::sta_to_db_inst [$start instance]]
                    set capture [sta::sta_to_db_inst [$end instance]]
                    if {![is_register $launch] || ![is_register $capture]} {
                        continue
                    }
                    foreach inst [list $launch $capture] {
                        if {![dict exists $arrivals [$inst getName]]} {
                            dict set arrivals [$inst getName] \
                                [clock_arrival [get_pins [$inst getName]/CLK] $scene]
                        }
                    }
                    set difference [expr {[dict get $arrivals [$launch getName]] - [dict get $arrivals [$capture getName]]}]
                    set key [list [tree_gate $launch] [tree_gate $capture]]
                    if {[dict exists $pairs $key]} {
                        lassign [dict get $pairs $key] largest smallest
                        dict set pairs $key [list [expr {max($largest, $difference)}] [expr {min($smallest, $difference)}]]
                    } else {
                        dict set pairs $key [list $difference $difference]
                    }
                }
            }
        }
    }
    return $pairs
}

proc gate_name {gate} {
    return [expr {$gate eq "NULL" ? "root" : [$gate getName]}]
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
    set pairs [exchange_pairs]
    set worst 0.0
    set worst_key {}
    dict for {key range} $pairs {
        lassign $range largest smallest
        set size [expr {max(abs($largest), abs($smallest))}]
        puts [format "balance %d: %s to %s, launch less capture %.1f to %.1f ps" \
            $round [gate_name [lindex $key 0]] [gate_name [lindex $key 1]] $smallest $largest]
        if {$size > $worst} {
            set worst $size
            set worst_key $key
        }
    }
    if {$worst <= $balance_target} {
        puts [format "balance: worst pair %.1f ps, within %.1f" $worst $balance_target]
        break
    }

    # The earlier tree takes a buffer on the output of its gate, near the
    # delay that centres the range on zero, so the shared root never moves.
    lassign $worst_key launch_gate capture_gate
    lassign [dict get $pairs $worst_key] largest smallest
    set shift [expr {($largest + $smallest) / 2.0}]
    set gate [expr {$shift > 0 ? $capture_gate : $launch_gate}]
    if {$gate eq "NULL" || abs($shift) < 10.0} {
        puts [format "balance: worst pair %.1f ps, spread %.1f ps, nothing to move" $worst [expr {$largest - $smallest}]]
        break
    }
    set net [output_net $gate]
    set cell [lindex $balance_buffers [expr {min([llength $balance_buffers] - 1, int(abs($shift) / 25.0))}]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
        -buffer_name balance_[$gate getName] -net_name balance_[$net getName]]
    set_dont_touch $buffer
    puts [format "balance: %s below %s for a shift of %.1f ps" $cell [$gate getName] $shift]
    estimate_parasitics -placement
}

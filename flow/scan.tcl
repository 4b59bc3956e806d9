# Scan insertion by odb: flop swap after the floorplan, stitching after the
# first global placement

# Every flop becomes its SDFH twin of the same drive and flavour. The new cell
# keeps the flop's name and D, CLK and QN nets, and SE goes to scan_en.
proc scan_swap {} {
    set db [ord::get_db]
    set twins {}
    foreach {flop scan} $::scan_flop_pairs {
        foreach tag $::flavour_tags {
            set twin [$db findMaster ${scan}_ASAP7_75t_$tag]
            if {$twin eq "NULL"} {
                error "scan twin ${scan}_ASAP7_75t_$tag is not in the libraries"
            }
            dict set twins ${flop}_ASAP7_75t_$tag $twin
        }
    }

    set scan_enable [[$::block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$::block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
                error "flop [$inst getName] ($master_name) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $::block [dict get $twins $master_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan swap: $swapped flops"
}

# The clock of a flop in the functional mode, as the timer sees it.
proc scan_domain {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] sees [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

# Takes away the cells that drove a net which has lost its last reader, back
# to the tie cells of the scan outputs.
proc scan_drop_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set readers 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers || $driver eq "NULL"} {
            return
        }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex $inputs 0]
    }
}

# Chains stay inside one clock domain and are shared among the domains by
# flop count. Inside a domain the flops are split into
# vertical strips, one a chain, and each strip is walked row band by row band
# in alternating directions. SDFH has only QN, so every chain inverts.
proc scan_stitch {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops [scan_domain $inst] $inst
        }
    }
    set domains [lsort [dict keys $flops]]

    # chains per domain
    # Each domain starts with one chain, and every further chain goes to the
    # domain whose chains are longest, which keeps the longest chain short.
    if {[llength $domains] > $::scan_chain_count} {
        error "[llength $domains] clock domains need more than $::scan_chain_count chains"
    }
    set chains {}
    foreach domain $domains {
        dict set chains $domain 1
    }
    for {set given [llength $domains]} {$given < $::scan_chain_count} {incr given} {
        set longest [lindex [lsort -real -decreasing -index 1 [lmap domain $domains {
            list $domain [expr {double([llength [dict get $flops $domain]]) / [dict get $chains $domain]}]
        }]] 0 0]
        dict incr chains $longest
    }

    set band [$::block micronsToDbu 10.0]
    set chain 0
    foreach domain $domains {
        set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] {
            list $inst {*}[$inst getLocation]
        }]]
        set count [dict get $chains $domain]
        set size [expr {int(ceil(double([llength $members]) / $count))}]
        for {set strip 0} {$strip < $count} {incr strip} {
            set ordered {}
            foreach entry [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {
                lassign $entry inst x y
                set row [expr {$y / $band}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend ordered [list $inst $row $key]
            }
            set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {
                lindex $entry 0
            }]

            # A synchronizer's first stage may not end a chain, because the
            # scan output would then read it beside the second stage.
            set last [expr {[llength $ordered] - 1}]
            for {set index $last} {$index >= 0} {incr index -1} {
                if {![string match *.first_stage* [[lindex $ordered $index] getName]]} {
                    break
                }
            }
            if {$index < 0} {
                error "chain $chain holds only synchronizer first stages"
            }
            if {$index != $last} {
                set end [lindex $ordered $index]
                set ordered [lreplace $ordered $index $index]
                lappend ordered $end
            }

            scan_link $chain $ordered
            puts "scan chain $chain: $domain, [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
            incr chain
        }
    }
}

# Joins scan_in[chain], the SI and QN of the ordered flops and scan_out[chain].
proc scan_link {chain ordered} {
    set input [$::block findBTerm "scan_in\[$chain\]"]
    set output [$::block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        scan_drop_unread $old
    }
    $output connect $net
}

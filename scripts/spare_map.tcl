# Spare map of a layout whose spares were placed in the flow: SPARE_DB to
# SPARE_MAP, in the columns of the 1.2 map

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

proc um {value} {
    return [format %.3f [$::block dbuToMicrons $value]]
}

# The gate above a clock pin, through the tree's buffers, inverters and
# test-clock muxes, or the functional port at the root.
proc clock_source {net} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        return [list none [expr {[llength $ports] ? [lindex $ports 0] : "open"}]]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        return [list [$driver getName] gate]
    }
    set found [list none open]
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [clock_source [$iterm getNet]]
        if {[lindex $source 1] in {gate aclk clk_tx}} {
            return $source
        }
    }
    return $found
}

set gate_domains {
    u_clkrst.u_gate_tx clk_tx
    u_clkrst.u_gate_half clk_half
    u_clkrst.u_gate_qtr clk_qtr
}
proc domain_of {gate port} {
    if {$gate eq "none"} {
        return [expr {$port eq "aclk" ? "aclk" : "?"}]
    }
    foreach {prefix domain} $::gate_domains {
        if {[string match $prefix* $gate]} {
            return $domain
        }
    }
    return ?
}

# flops first, for the domain of their cluster
set rows {}
set cluster_domain {}
set spares [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^spare_c(\d+)_} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $spares]} {
    error "no spare cells in $::env(SPARE_DB)"
}
foreach name $spares {
    set inst [$block findInst $name]
    regexp {^spare_c(\d+)_} $name -> cluster
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
        error "spare flop $name has an open clock pin"
    }
    lassign [clock_source $net] gate port
    set domain [domain_of $gate $port]
    if {$domain eq "?"} {
        error "spare flop $name is clocked from $gate ($port), in no domain"
    }
    if {![dict exists $cluster_domain $cluster]} {
        dict set cluster_domain $cluster $domain
    }
    dict set rows $name [list $cluster $domain [$net getName] $gate]
}

set channel [open $::env(SPARE_MAP) w]
puts $channel [join {cluster cell master x_um y_um domain clock_leaf clock_gate} \t]
foreach name $spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {[dict exists $rows $name]} {
        lassign [dict get $rows $name] cluster domain leaf gate
    } else {
        regexp {^spare_c(\d+)_} $name -> cluster
        set domain [expr {[dict exists $cluster_domain $cluster] ? [dict get $cluster_domain $cluster] : "-"}]
        set leaf -
        set gate -
    }
    puts $channel [join [list [scan $cluster %d] $name [[$inst getMaster] getName] [um $x] [um $y] $domain $leaf $gate] \t]
}
close $channel
puts "spare map: [llength $spares] cells in [dict size $cluster_domain] clusters with flops"

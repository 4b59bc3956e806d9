# Walks of the clock network in the database

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every net from the clock ports down to the register and macro pins, through
# buffers, inverters, the test muxes and the clock gates. A gate is followed
# from its clock pin only, and data pins of registers end the walk.
proc clock_network_nets {} {
    set found {}
    set queue {}
    foreach port $::clock_ports {
        lappend queue [[$::block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $inst]} {
                continue
            }
            if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend queue [output_net $inst]
        }
    }
    return [dict values $found]
}

# A leaf net drives a register or a macro, a trunk net only other cells of
# the tree.
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# The leaf nets below a net, through buffers and inverters but not through
# further gates.
proc leaf_nets_below {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[is_leaf_net $net]} {
            lappend leaves $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $inst] || [is_clock_gate $inst]} {
                continue
            }
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

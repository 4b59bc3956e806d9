# Spare tie stubs on the routed layout
# A metal fix cuts a spare input off its tie, so every input must hang on the
# tie by a stub of its own. Where the router reaches inputs through the pin
# shape of another input, that input moves to the cluster's tie nearest to it
# that holds none of its cell's other inputs (or the nearest other tie), and
# both nets are routed again. Read by flow/eco.tcl with tie_stub_repair set;
# tie_stub_changes counts the inputs moved.

proc tie_net_shapes {net} {
    set boxes {}
    set node 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                set dx [expr {[$shape xMin] - [$via_box xMin]}]
                set dy [expr {[$shape yMin] - [$via_box yMin]}]
                foreach box [$via getBoxes] {
                    dict lappend boxes [[$box getTechLayer] getName] [list $node \
                        [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } else {
                dict lappend boxes [[$shape getTechLayer] getName] \
                    [list $node [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            incr node
        }
    }
    set pin_node {}
    foreach iterm [$net getITerms] {
        dict set pin_node $iterm $node
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend boxes [$layer getName] [list $node [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr node
    }

    set adjacent [lrepeat $node {}]
    dict for {layer items} $boxes {
        set items [lsort -integer -index 1 $items]
        set count [llength $items]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $items $i] a ax1 ay1 ax2 ay2
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $items $j] b bx1 by1 bx2 by2
                if {$bx1 > $ax2} {
                    break
                }
                if {$a != $b && $by1 <= $ay2 && $ay1 <= $by2} {
                    lset adjacent $a [concat [lindex $adjacent $a] $b]
                    lset adjacent $b [concat [lindex $adjacent $b] $a]
                }
            }
        }
    }
    return [list $pin_node $adjacent]
}

proc tie_reached {adjacent start left_out} {
    set seen [dict create $start 1]
    set queue [list $start]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        foreach next [lindex $adjacent [lindex $queue $head]] {
            if {$next != $left_out && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
    return $seen
}

# inputs of a tie net that hang on another input's pin
proc hanging_inputs {net} {
    lassign [tie_net_shapes $net] pin_node adjacent
    set tie_node ""
    dict for {iterm node} $pin_node {
        if {[$iterm isOutputSignal]} {
            set tie_node $node
        }
    }
    if {$tie_node eq ""} {
        return {}
    }
    set whole [tie_reached $adjacent $tie_node -1]
    set hanging {}
    dict for {iterm node} $pin_node {
        if {$node == $tie_node || ![dict exists $whole $node]} {
            continue
        }
        set rest [tie_reached $adjacent $tie_node $node]
        dict for {other other_node} $pin_node {
            if {$other ne $iterm && [dict exists $whole $other_node] && ![dict exists $rest $other_node]} {
                lappend hanging [list $other $iterm]
            }
        }
    }
    return $hanging
}

proc spare_tie_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_c\d+_tie\d+$} [$inst getName]]} {
            set net [[$inst findITerm L] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

set tie_stub_changes 0
for {set round 1} {$round <= 3} {incr round} {
    set moves {}
    foreach net [spare_tie_nets] {
        foreach pair [hanging_inputs $net] {
            lassign $pair hanging iterm
            dict lappend moves $iterm $hanging
        }
    }
    puts "tie stubs: round $round, [dict size $moves] inputs with others hanging on their pin"
    if {![dict size $moves]} {
        break
    }
    if {$round == 3} {
        error "tie stubs: [dict size $moves] inputs still carry others on their pin after two rounds"
    }

    global_route -start_incremental
    set touched {}
    dict for {iterm carried} $moves {
        set net [$iterm getNet]
        set inst [$iterm getInst]
        regexp {^(spare_c\d+)_} [$inst getName] -> cluster
        set cell_nets [lmap other [$inst getITerms] { expr {[$other getNet] eq "NULL" ? [continue] : [[$other getNet] getName]} }]
        lassign [$iterm getAvgXY] found x y
        set best {}
        foreach tie [$::block getInsts] {
            if {![string match ${cluster}_tie* [$tie getName]]} {
                continue
            }
            set tie_net [[$tie findITerm L] getNet]
            if {$tie_net eq "NULL" || [$tie_net getName] eq [$net getName]} {
                continue
            }
            lassign [$tie getLocation] tie_x tie_y
            set shared [expr {[$tie_net getName] in $cell_nets}]
            lappend best [list $shared [expr {abs($tie_x - $x) + abs($tie_y - $y)}] $tie_net]
        }
        if {![llength $best]} {
            error "tie stubs: $cluster has no other tie for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set target [lindex [lsort -integer -index 0 [lsort -integer -index 1 $best]] 0 2]
        # spares and their tie nets carry dont_touch against repair
        set held [lmap object [list $inst $net $target] { list $object [$object isDoNotTouch] }]
        foreach entry $held {
            [lindex $entry 0] setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $target
        foreach entry $held {
            [lindex $entry 0] setDoNotTouch [lindex $entry 1]
        }
        set names [lmap other $carried { string cat [[$other getInst] getName] / [[$other getMTerm] getName] }]
        puts "tie stubs: [$inst getName]/[[$iterm getMTerm] getName], which carried [join $names {, }],\
            moved from [$net getName] to [$target getName]"
        dict set touched [$net getName] $net
        dict set touched [$target getName] $target
        incr tie_stub_changes
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/tie_drc.rpt -verbose 1 {*}[tool_options detailed_route]
}

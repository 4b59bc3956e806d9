# Spare clusters on the placed layout, ahead of the clock tree

source flow/clock_nets.tcl
set db [ord::get_db]

proc um {value} {
    return [$::block dbuToMicrons $value]
}

proc dbu {value} {
    return [$::block micronsToDbu $value]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match TIE* [$master getName]] && [$master getName] ni $::fill_cells}]
}

# clock domains
# A register takes the clock at its clock pin, and every other cell the
# domain of the nearest register through nets of 40 pins or fewer.
set domain_of {}
set queue {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "flop [$inst getName] sees [llength $clocks] clocks"
    }
    dict set domain_of [$inst getName] [get_name [lindex $clocks 0]]
    lappend queue $inst
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set domain [dict get $domain_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {![dict exists $domain_of [$other_inst getName]] && ![[$other_inst getMaster] isBlock]} {
                dict set domain_of [$other_inst getName] $domain
                lappend queue $other_inst
            }
        }
    }
}

set spare_dir $build_dir/spare
file mkdir $spare_dir
set channel [open $spare_dir/logic.tsv w]
puts $channel "name\tx\ty\tdomain"
set logic_count 0
set logic_bins {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    lassign [centre $inst] x y
    set domain [expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}]
    puts $channel [format "%s\t%.3f\t%.3f\t%s" [$inst getName] [um $x] [um $y] $domain]
    dict lappend logic_bins "[expr {$x / [dbu 5.0]}] [expr {$y / [dbu 5.0]}]" [list [um $x] [um $y] $domain]
    incr logic_count
}
close $channel

# sites that later cells may take
# The tree and the repairs add cells on any free site, and the SRAM clock
# buffers and the hold buffers at the SRAM pins go into the pin strips, where
# no spare may sit. So the plan covers points along the rows as well as the
# placed logic, each point taking the domain of the nearest logic cell.
proc nearest_domain {x y} {
    set column [expr {int($x / 5.0)}]
    set line [expr {int($y / 5.0)}]
    set best {Inf none}
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                set key "[expr {$column + $dx}] [expr {$line + $dy}]"
                if {max(abs($dx), abs($dy)) != $ring || ![dict exists $::logic_bins $key]} {
                    continue
                }
                foreach cell [dict get $::logic_bins $key] {
                    lassign $cell cell_x cell_y domain
                    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
                    if {$distance < [lindex $best 0]} {
                        set best [list $distance $domain]
                    }
                }
            }
        }
        if {[lindex $best 0] <= $ring * 5.0} {
            break
        }
    }
    return [lindex $best 1]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
file copy -force $spare_dir/logic.tsv $spare_dir/cover.tsv
set channel [open $spare_dir/cover.tsv a]
set core_y [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - $core_y) / [dbu $row_height]) % 2} {
        continue
    }
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [expr {[um [$box xMin]] + $spare_site_step / 2}]} {$x < [um [$box xMax]]} \
        {set x [expr {$x + $spare_site_step}]} {
        set inside 0
        foreach macro $macro_boxes {
            lassign $macro x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set inside 1
            }
        }
        if {!$inside} {
            puts $channel [format "site_%.3f_%.3f\t%.3f\t%.3f\t%s" $x $y $x $y [nearest_domain $x $y]]
        }
    }
}
close $channel

# closed areas
# Each macro's halo and the strip in front of its pins stay closed, and so do
# the floorplan's placement blockages. No clock is routed yet, so no row is
# closed for clock wiring.
set closed {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu $macro_halo]
set depth [dbu $spare_pin_keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mx1 my1 mx2 my2
    lappend closed [list [expr {$mx1 - $halo}] [expr {$my1 - $halo}] [expr {$mx2 + $halo}] [expr {$my2 + $halo}]]

    set edges {left 0 right 0 bottom 0 top 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set gaps [list left [expr {[$pin xMin] - $mx1}] right [expr {$mx2 - [$pin xMax]}] \
            bottom [expr {[$pin yMin] - $my1}] top [expr {$my2 - [$pin yMax]}]]
        dict incr edges [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    }
    dict for {edge count} $edges {
        if {$count == 0} {
            continue
        }
        switch $edge {
            left { lappend closed [list [expr {$mx1 - $depth}] $my1 $mx1 $my2] }
            right { lappend closed [list $mx2 $my1 [expr {$mx2 + $depth}] $my2] }
            bottom { lappend closed [list $mx1 [expr {$my1 - $depth}] $mx2 $my1] }
            top { lappend closed [list $mx1 $my2 $mx2 [expr {$my2 + $depth}]] }
        }
    }
}

# free stretches of every row
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans {}
set row_lows {}
foreach row [$block getRows] {
    dict set row_lows [[$row getBBox] yMin] 1
}
set row_lows [lsort -integer [dict keys $row_lows]]
set row_height_dbu [dbu $row_height]
foreach box [concat $taken $closed] {
    lassign $box x1 y1 x2 y2
    set index [lsearch -integer -sorted -bisect $row_lows [expr {$y2 - 1}]]
    for {} {$index >= 0} {incr index -1} {
        set low [lindex $row_lows $index]
        if {$low + $row_height_dbu <= $y1} {
            break
        }
        dict lappend row_spans $low [list $x1 $x2]
    }
}

# Stretches are cut to whole sites, because a halo or strip edge need not
# lie on the site grid.
set channel [open $spare_dir/free.tsv w]
puts $channel "y\tx1\tx2"
foreach row [$block getRows] {
    set box [$row getBBox]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set spans [expr {[dict exists $row_spans [$box yMin]] ? [dict get $row_spans [$box yMin]] : {}}]
    lappend spans [list [$box xMax] [$box xMax]]
    set x $origin
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        set start [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        set end [expr {$origin + ((min($x1, [$box xMax]) - $origin) / $site) * $site}]
        if {$end > $start} {
            puts $channel [format "%.3f\t%.3f\t%.3f" $middle [um $start] [um $end]]
        }
        set x [expr {max($x, $x2)}]
    }
}
close $channel

# plan
set channel [open $spare_dir/mix.tsv w]
puts $channel "label\tmaster\twidth\tkind\tinputs"
foreach {label master} [list {*}$spare_gates flop $spare_flop tie $spare_tie] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master in the libraries"
    }
    set inputs 0
    foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
            incr inputs
        }
    }
    set kind [expr {$label in {flop tie} ? $label : "gate"}]
    puts $channel [format "%s\t%s\t%.3f\t%s\t%d" $label $master [um [$cell getWidth]] $kind $inputs]
}
close $channel

# The plan gives a cluster the domain of the row points it serves, and the
# flops below take theirs from the nearest logic cells, as the spare report
# judges them. The two can differ at a domain's edge, so a derivative may
# plan more flops a domain than the rule asks for.
set plan_min_flops [expr {[info exists spare_plan_min_flops] ? $spare_plan_min_flops : $spare_min_flops}]
lassign $spare_cluster_range first_count last_count
puts [exec python3 flow/spare_plan.py $spare_dir/cover.tsv $spare_dir/free.tsv $spare_dir/mix.tsv \
    $spare_dir/clusters.tsv $spare_dir/places.tsv $spare_plan_reach $spare_centre_reach $plan_min_flops \
    $first_count $last_count $spare_tie_fanout $site_width $row_height]

# cells at their planned places
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set new_cells {}
set cluster_cells {}
set channel [open $spare_dir/places.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master x y
    if {![regexp {^spare_c(\d+)_} $name -> index] || ![dict exists $row_orient $y]} {
        error "$spare_dir/places.tsv: unreadable line $line"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name is in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set new_cells $name [list $x $y]
    dict lappend cluster_cells [scan $index %d] $inst
}
close $channel

# legalize the spares alone
# A release can close the halos and pin strips to the legalizer too, since a
# spare pushed out of a crowded stretch can otherwise land in one.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set fences {}
if {[info exists spare_legalize_closed] && $spare_legalize_closed} {
    foreach box $closed {
        lassign $box x1 y1 x2 y2
        lappend fences [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }
}
detailed_placement
foreach fence $fences {
    odb::dbBlockage_destroy $fence
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The spares stay FIRM, so that the later stages legalize their own cells
# around them and never push one into a pin strip or halo.
set moved 0
dict for {name place} $new_cells {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
        incr moved
    }
    $inst setPlacementStatus FIRM
}

# cluster domains
# Each cluster takes the domain of most of the logic cells nearest to the
# mean of its cells, buffers aside, as the spare report judges it. The tree
# and the repairs add buffers later, and the row points are no cells, so
# neither votes.
set voters {}
set buffer_master {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_master $master]} {
        dict set buffer_master $master [expr {[is_logic $inst] && [get_property [lindex [get_lib_cells $master] 0] is_buffer]}]
    }
    if {![is_logic $inst] || [dict exists $new_cells [$inst getName]] || [dict get $buffer_master $master]} {
        continue
    }
    lassign [centre $inst] x y
    set domain [expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}]
    lappend voters [list [um $x] [um $y] $domain]
}

set centroids {}
dict for {index members} $cluster_cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    lappend centroids $index [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
set votes {}
foreach voter $voters {
    lassign $voter x y domain
    set best {Inf -}
    foreach {index centre_x centre_y} $centroids {
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $index]
        }
    }
    dict update votes [lindex $best 1] counts {
        dict incr counts $domain
    }
}
set clusters {}
set channel [open $spare_dir/domains.tsv w]
puts $channel "cluster\tdomain\tvotes"
foreach index [lsort -integer [dict keys $cluster_cells]] {
    set counts [expr {[dict exists $votes $index] ? [dict get $votes $index] : {none 0}}]
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
    if {$best ni $spare_domains} {
        error "cluster $index lies among cells of $best, which takes no spare flops"
    }
    dict set clusters $index $best
    puts $channel "$index\t$best\t$counts"
}
close $channel

# ties
# The inputs of each cell go to the cluster's ties in turn, so that no tie
# net runs from one input of a cell to the next and each input keeps a stub
# of its own.
set tie_nets {}
dict for {index members} $cluster_cells {
    set ties {}
    foreach inst $members {
        if {[[$inst getMaster] getName] eq $spare_tie} {
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            [$inst findITerm L] connect $net
            lappend ties $net
        }
    }
    lappend tie_nets {*}$ties
    set turn 0
    foreach inst $members {
        if {[[$inst getMaster] getName] eq $spare_tie} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
                $iterm connect [lindex $ties [expr {$turn % [llength $ties]}]]
                incr turn
            }
        }
    }
}

# clock nets that may take spare flops
# Every sink net of the unbuilt tree, with the gate above it and the domain of
# its registers.
set clock_nets {}
foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] $net
}

proc gate_above {net} {
    set seen {}
    while {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        if {[is_clock_gate $driver]} {
            return [$driver getName]
        }
        set upper NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
                set upper [$iterm getNet]
                break
            }
        }
        if {$upper eq "NULL"} {
            return none
        }
        set net $upper
    }
    return none
}

set sink_nets {}
dict for {name net} $clock_nets {
    set sinks {}
    set domains {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $inst] && ![[$inst getMaster] isBlock]
            && ![dict exists $new_cells [$inst getName]]} {
            lappend sinks {*}[centre $inst]
            dict set domains [dict get $domain_of [$inst getName]] 1
        }
    }
    if {![llength $sinks]} {
        continue
    }
    if {[dict size $domains] != 1} {
        error "clock net $name has sinks of [join [dict keys $domains] {, }]"
    }
    set domain [dict keys $domains]
    set gate [gate_above $net]
    if {$gate ni $spare_leaf_gates || ($gate eq "none" && $domain ni $spare_ungated_domains)} {
        continue
    }
    dict set sink_nets $name [list $domain $gate $sinks]
}

# spare flop clocks
# Each flop joins the allowed net of its cluster's domain with the nearest
# register, as an ordinary sink of the tree to come.
set flop_count {}
dict for {index members} $cluster_cells {
    set domain [dict get $clusters $index]
    foreach inst $members {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            continue
        }
        lassign [centre $inst] x y
        set best ""
        dict for {name entry} $sink_nets {
            lassign $entry net_domain gate sinks
            if {$net_domain ne $domain} {
                continue
            }
            foreach {sink_x sink_y} $sinks {
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $name $distance]
                }
            }
        }
        if {$best eq ""} {
            error "no clock net of $domain may take [$inst getName]"
        }
        set name [lindex $best 0]
        [$inst findITerm CLK] connect [dict get $clock_nets $name]
        set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
        if {$clocks ne [list $domain]} {
            error "[$inst getName] on $name sees [expr {[llength $clocks] ? [join $clocks /] : {no clock}}], not $domain"
        }
        dict incr flop_count $domain
    }
}
foreach domain $spare_domains {
    if {![dict exists $flop_count $domain] || [dict get $flop_count $domain] < $spare_min_flops} {
        error "$domain has [expr {[dict exists $flop_count $domain] ? [dict get $flop_count $domain] : 0}] spare flops"
    }
}

# The tree builder stops on a flop under dont_touch, so only the gates and
# ties are marked. The tie nets are kept from repair too, which would buffer
# them.
dict for {index members} $cluster_cells {
    foreach inst $members {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# reach
# A cell's reach is its distance to the farthest cell of its nearest
# cluster. The distance to a cluster's centroid bounds it from below, so the
# clusters are tried nearest first.
set cluster_points {}
dict for {index members} $cluster_cells {
    set points {}
    foreach inst $members {
        lappend points {*}[lmap value [centre $inst] { um $value }]
    }
    set sum_x [tcl::mathop::+ {*}[lmap {x y} $points { set x }]]
    set sum_y [tcl::mathop::+ {*}[lmap {x y} $points { set y }]]
    lappend cluster_points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $points]
}
set worst {0.0 -}
set worst_site 0.0
set channel [open $spare_dir/cover.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name x y
    set order [lsort -real -index 0 [lmap entry $cluster_points {
        list [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}] [lindex $entry 2]
    }]]
    set reach Inf
    foreach entry $order {
        lassign $entry lower points
        if {$lower >= $reach} {
            break
        }
        set far 0.0
        foreach {point_x point_y} $points {
            set far [expr {max($far, hypot($point_x - $x, $point_y - $y))}]
        }
        set reach [expr {min($reach, $far)}]
    }
    if {[string match site_* $name]} {
        set worst_site [expr {max($worst_site, $reach)}]
    } elseif {$reach > [lindex $worst 0]} {
        set worst [list $reach $name]
    }
}
close $channel

set tie_count [llength $tie_nets]
set spares [expr {[dict size $new_cells] - $tie_count}]
set flops [join [lmap domain $spare_domains {
    string cat $domain " " [expr {[dict exists $flop_count $domain] ? [dict get $flop_count $domain] : 0}]
}] {, }]
puts [format "spare: %d clusters, %d spares and %d ties (%.1f%% of %d logic cells), %d moved in legalization,\
    flops %s, worst reach %.2f um at %s and %.2f um from the row points" [dict size $clusters] $spares $tie_count \
    [expr {100.0 * $spares / $logic_count}] $logic_count $moved $flops {*}$worst $worst_site]

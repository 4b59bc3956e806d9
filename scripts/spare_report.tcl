# Spare-cell report, judged on a layout and, for an ECO, the layout it started from

source flow/polar_tx.cfg.tcl
source flow/polar_tx_spare.cfg.tcl
# A layout built with other spare settings names them, read over those of 1.2.
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
    source $::env(SPARE_SETTINGS)
}

# Every shape of a routed net is a node, a via with a box on each of its
# layers, and each pin with its own shapes. Shapes touch when they share a
# layer and their boxes meet.
proc net_shapes {net} {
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
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set pin_node $pin $node
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend boxes [$layer getName] [list $node [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr node
    }
    return [list $pin_node $node $boxes]
}

# start layout's clock M2
# A session holds one database, so the report starts a second session of the
# same tool on this script, which writes the M2 boxes of the start layout's
# clock network for the first to read.
if {[info exists ::env(SPARE_START_SHAPES)]} {
    if {[catch {
        read_db $::env(SPARE_START)
        set block [ord::get_db_block]
        source flow/clock_nets.tcl
        set channel [open $::env(SPARE_START_SHAPES) w]
        puts $channel [list dbu [$block getDbUnitsPerMicron]]
        set count 0
        foreach net [clock_network_nets] {
            if {[$net getWire] eq "NULL"} {
                continue
            }
            lassign [net_shapes $net] pin_node node_count boxes
            if {![dict exists $boxes M2]} {
                continue
            }
            foreach item [dict get $boxes M2] {
                if {[lindex $item 0] < $node_count - [dict size $pin_node]} {
                    puts $channel [list [$net getName] {*}[lrange $item 1 4]]
                    incr count
                }
            }
        }
        puts $channel [list end $count]
        close $channel
    } message]} {
        puts "start layout: $message"
        exit 1
    }
    exit 0
}

# start layout's tie nets
# In fix mode a second session reads the layout that the fix started from
# and writes each spare tie with the inputs on its net.
if {[info exists ::env(SPARE_START_TIES)]} {
    if {[catch {
        read_db $::env(SPARE_FIX_START)
        set block [ord::get_db_block]
        set channel [open $::env(SPARE_START_TIES) w]
        set count 0
        foreach inst [$block getInsts] {
            if {![regexp {^spare_c[0-9]+_tie[0-9]+$} [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm L] getNet]
            set pins {}
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
            puts $channel [list [$inst getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [lsort $pins]]
            incr count
        }
        puts $channel [list end $count]
        close $channel
    } message]} {
        puts "fix start layout: $message"
        exit 1
    }
    exit 0
}

set report_file $::env(SPARE_REPORT)
file mkdir [file dirname $report_file]
set fix_mode [expr {[info exists ::env(SPARE_FIX)] && $::env(SPARE_FIX) eq "1"}]

# Any error after this point still ends in a verdict line and a failing exit.
proc stop {message} {
    set verdict "spare report: FAIL, the report could not run: $message"
    catch {
        set channel [open $::report_file w]
        puts $channel $verdict
        close $channel
    }
    puts $verdict
    exit 1
}

# start layout
# Spares placed in the flow, ahead of the clock tree, have no earlier layout
# to keep clear of, so SPARE_START is left empty and the rules that compare
# with it are not judged.
set start_file ""
if {[info exists ::env(SPARE_START)]} {
    set start_file $::env(SPARE_START)
}
set start_shapes [file rootname $report_file]_start_clock_m2.txt
file delete $start_shapes
if {$start_file ne ""} {
    if {![file exists $start_file]} {
        stop "no start layout $start_file"
    }
    set start_log [file rootname $report_file]_start.log
    set ::env(SPARE_START_SHAPES) $start_shapes
    set start_status [catch {
        exec [info nameofexecutable] -threads 1 -no_splash -exit [info script] >& $start_log
    }]
    unset ::env(SPARE_START_SHAPES)
    if {$start_status || ![file exists $start_shapes]} {
        stop "the clock wiring of $start_file could not be read, see $start_log"
    }
}

# fix mode: the spare ties of the layout that the fix started from
if {$fix_mode} {
    if {![info exists ::env(SPARE_FIX_START)] || $::env(SPARE_FIX_START) eq ""} {
        stop "fix mode without the layout that the fix started from (SPARE_FIX_START)"
    }
    set fix_start_file $::env(SPARE_FIX_START)
    if {![file exists $fix_start_file]} {
        stop "no fix start layout $fix_start_file"
    }
    set start_ties_file [file rootname $report_file]_fix_start_ties.txt
    set start_ties_log [file rootname $report_file]_fix_start.log
    file delete $start_ties_file
    set ::env(SPARE_START_TIES) $start_ties_file
    set ties_status [catch {
        exec [info nameofexecutable] -threads 1 -no_splash -exit [info script] >& $start_ties_log
    }]
    unset ::env(SPARE_START_TIES)
    if {$ties_status || ![file exists $start_ties_file]} {
        stop "the spare ties of $fix_start_file could not be read, see $start_ties_log"
    }
    set channel [open $start_ties_file]
    set start_tie_lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $start_tie_lines end 0] ne "end" || [lindex $start_tie_lines end 1] != [llength $start_tie_lines] - 1
        || [llength $start_tie_lines] < 2} {
        stop "$start_ties_file: cut short, unreadable or without spare ties"
    }
    set start_ties {}
    foreach line [lrange $start_tie_lines 0 end-1] {
        if {[llength $line] != 3} {
            stop "$start_ties_file: unreadable line $line"
        }
        lassign $line tie net pins
        dict set start_ties $tie $pins
    }
}

# The spare flops' clocks come from the timer in func mode at SS.
set ::env(TIMING_DB) $::env(SPARE_DB)
set ::env(TIMING_MODE) func
set ::env(TIMING_CORNER) SS
set spef_file [file rootname $report_file].spef
if {[catch {source scripts/load_timing.tcl} message]} {
    stop $message
}
source flow/clock_nets.tcl

# A failing twin edits a copy of the layout in this session.
if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne ""} {
    if {[catch {source $::env(SPARE_EDIT)} message]} {
        stop "$::env(SPARE_EDIT): $message"
    }
}

set lines {}
set misses {}
set rules 0

proc say {text} {
    lappend ::lines $text
}

proc rule {name ok detail} {
    incr ::rules
    if {$ok} {
        say "PASS $name $detail"
    } else {
        say "FAIL $name: $detail"
        lappend ::misses "$name: $detail"
    }
}

proc first_of {names} {
    return [expr {[llength $names] ? ", first [lindex $names 0]" : ""}]
}

# Lists the faults of a rule under it, ten at most.
proc list_faults {faults} {
    foreach fault [lrange $faults 0 9] {
        say "  $fault"
    }
    if {[llength $faults] > 10} {
        say "  and [expr {[llength $faults] - 10}] more"
    }
}

proc none_found {count what detail} {
    return [expr {$count ? $detail : "no $what in the layout"}]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] \
        [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

proc output_readers {net} {
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        }
    }
    return $readers
}

set dbu [$block getDbUnitsPerMicron]
set body [catch {

say "spare report of [file tail $db_file] ($db_file)"
if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne ""} {
    say "edited in session by $::env(SPARE_EDIT)"
}
if {$fix_mode} {
    say "fix mode: a metal-only fix on the spares of [file tail $fix_start_file] ($fix_start_file)"
}
if {$start_file eq ""} {
    say "NOTE no start layout (SPARE_START empty): the spares were placed before the clock tree, so there is no\
        earlier layout and no earlier clock wiring to keep clear of. clock_m2 is not judged, and flop rooms are\
        found without clock wiring."
}
say ""

# clusters
set gate_master [dict create {*}$spare_gates]
set clusters {}
set spare_of {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> index label]} {
        set index [scan $index %d]
        dict lappend clusters $index [list $label $inst]
        dict set spare_of [$inst getName] $index
    }
}

set cluster_info {}
set incomplete {}
set strays {}
foreach index [lsort -integer [dict keys $clusters]] {
    set found {}
    set flops 0
    set ties 0
    set wrong {}
    set sum_x 0.0
    set sum_y 0.0
    set box {}
    set points {}
    foreach entry [dict get $clusters $index] {
        lassign $entry label inst
        set master [[$inst getMaster] getName]
        if {[dict exists $gate_master $label]} {
            if {$master eq [dict get $gate_master $label]} {
                dict set found $label 1
            } else {
                lappend wrong "$label is $master"
            }
        } elseif {[regexp {^flop[0-9]+$} $label]} {
            if {$master eq $spare_flop} {
                incr flops
            } else {
                lappend wrong "$label is $master"
            }
        } elseif {[regexp {^tie[0-9]+$} $label]} {
            if {$master eq $spare_tie} {
                incr ties
            } else {
                lappend wrong "$label is $master"
            }
        } else {
            lappend strays [$inst getName]
        }
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend points $x $y
        set cell_box [$inst getBBox]
        if {$box eq ""} {
            set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$cell_box xMin])}] [expr {min($y1, [$cell_box yMin])}] \
                [expr {max($x2, [$cell_box xMax])}] [expr {max($y2, [$cell_box yMax])}]]
        }
    }
    set count [llength [dict get $clusters $index]]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set radius 0.0
    foreach {x y} $points {
        set radius [expr {max($radius, hypot($x - $centre_x, $y - $centre_y))}]
    }
    set missing [lmap label [dict keys $gate_master] {
        expr {[dict exists $found $label] ? [continue] : $label}
    }]
    set complete [expr {[llength $missing] == 0 && [llength $wrong] == 0 && $flops >= 1 && $ties >= 1}]
    if {!$complete} {
        set faults [concat [lmap label $missing { string cat "no $label" }] $wrong]
        if {$flops == 0} {
            lappend faults "no spare flop"
        }
        if {$ties == 0} {
            lappend faults "no tie"
        }
        lappend incomplete [format "cluster %02d (%s)" $index [join $faults {, }]]
    }
    dict set cluster_info $index [dict create x $centre_x y $centre_y radius $radius box $box points $points \
        gates [dict size $found] flops $flops ties $ties cells $count complete $complete]
}
set complete_clusters [lmap index [dict keys $cluster_info] {
    expr {[dict get $cluster_info $index complete] ? $index : [continue]}
}]

# logic cells
# Taps, fill, decap, ties, macros and the spares themselves are no logic.
set logic {}
set unplaced_logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master getName] in $fill_cells
        || [string match TIE* [$master getName]] || [dict exists $spare_of [$inst getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced_logic
        continue
    }
    lappend logic $inst
}

# farthest logic cell
# A cell's reach to a cluster is its distance to the cluster's farthest cell.
# The distance to the centroid bounds it from below and the centroid distance
# plus the cluster's radius from above, so only a few clusters are measured.
proc reach_of {x y bounds members} {
    set candidates {}
    foreach {index centre_x centre_y radius} $bounds {
        lappend candidates [list $index [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
    set best Inf
    set best_index ""
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate index lower
        if {$lower >= $best} {
            break
        }
        set far 0.0
        foreach {member_x member_y} [dict get $members $index] {
            set far [expr {max($far, hypot($x - $member_x, $y - $member_y))}]
        }
        if {$far < $best} {
            set best $far
            set best_index $index
        }
    }
    return [list $best $best_index]
}

proc nearest_cluster {x y centres} {
    set best Inf
    set best_index ""
    foreach {index centre_x centre_y} $centres {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set best_index $index
        }
    }
    return $best_index
}

set bounds {}
set members {}
foreach index $complete_clusters {
    lappend bounds $index [dict get $cluster_info $index x] [dict get $cluster_info $index y] \
        [dict get $cluster_info $index radius]
    dict set members $index [dict get $cluster_info $index points]
}
set centres {}
dict for {index info} $cluster_info {
    lappend centres $index [dict get $info x] [dict get $info y]
}
set cluster_reach {}
set nearest_of {}
foreach inst $logic {
    lassign [centre $inst] x y
    if {[llength $bounds]} {
        dict set cluster_reach [$inst getName] [reach_of $x $y $bounds $members]
    }
    if {[llength $centres]} {
        dict set nearest_of [$inst getName] [nearest_cluster $x $y $centres]
    }
}

# clock domains
# A register takes the clock at its clock pin. Every other cell takes the
# domain of the nearest register through signal nets of 40 pins or fewer.
proc pin_clocks {inst pin} {
    set sta_pin [sta::find_pin [$inst getName]/$pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        return {}
    }
    return [lsort [lmap clock [get_property $sta_pin clocks] { get_name $clock }]]
}

set domain_of {}
set queue {}
set unclocked {}
foreach inst $logic {
    if {![is_register $inst]} {
        continue
    }
    set clocks [pin_clocks $inst CLK]
    if {[llength $clocks] != 1} {
        lappend unclocked "[$inst getName] ([expr {[llength $clocks] ? [join $clocks /] : "no clock"}])"
        continue
    }
    dict set domain_of [$inst getName] [lindex $clocks 0]
    lappend queue $inst
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set domain [dict get $domain_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set name [$other_inst getName]
            if {![dict exists $domain_of $name] && ![[$other_inst getMaster] isBlock]
                && ![dict exists $spare_of $name]} {
                dict set domain_of $name $domain
                lappend queue $other_inst
            }
        }
    }
}

# Buffers do not vote on a cluster's domain. Where spares are placed in the
# flow, the clock tree and the repairs add buffers later, on whichever net
# needs them, and in a sparse channel they could turn a cluster away from the
# domain that its flop was given.
set domain_cells {}
set served {}
set voted {}
set buffer_master {}
foreach inst $logic {
    set name [$inst getName]
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
    dict incr domain_cells $domain
    if {![dict exists $nearest_of $name]} {
        continue
    }
    dict incr served [list [dict get $nearest_of $name] $domain]
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_master $master]} {
        dict set buffer_master $master [get_property [lindex [get_lib_cells $master] 0] is_buffer]
    }
    if {![dict get $buffer_master $master]} {
        dict incr voted [list [dict get $nearest_of $name] $domain]
    }
}
set cluster_domain {}
dict for {index info} $cluster_info {
    set total 0
    dict for {key count} $served {
        if {[lindex $key 0] == $index} {
            incr total $count
        }
    }
    set counts {}
    dict for {key count} $voted {
        lassign $key voted_index domain
        if {$voted_index == $index} {
            dict set counts $domain $count
        }
    }
    set best ""
    foreach domain [lsort [dict keys $counts]] {
        if {$best eq "" || [dict get $counts $domain] > [dict get $counts $best]} {
            set best $domain
        }
    }
    dict set cluster_domain $index [expr {$best eq "" ? "none" : $best}]
    dict set cluster_info $index served $total
}

# spare flops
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

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [[$driver getMaster] getName] eq $::spare_tie
        && [dict exists $::spare_of [$driver getName]]}]
}

set flop_rows {}
set flop_count {}
foreach domain $spare_domains {
    dict set flop_count $domain 0
}
set off_leaf {}
set wrong_gate {}
set wrong_domain {}
set on_chain {}
set leaf_flops {}
dict for {index entries} $clusters {
    foreach entry $entries {
        lassign $entry label inst
        if {[[$inst getMaster] getName] ne $spare_flop} {
            continue
        }
        set name [$inst getName]
        set clock_iterm [$inst findITerm CLK]
        set leaf [expr {$clock_iterm eq "NULL" ? "NULL" : [$clock_iterm getNet]}]
        set clocks [pin_clocks $inst CLK]
        set domain [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "none"}]
        dict incr flop_count $domain
        set leaf_name -
        set gate -
        if {$leaf eq "NULL" || ![dict exists $clock_nets [$leaf getName]] || ![is_leaf_net $leaf]} {
            lappend off_leaf $name
        } else {
            set leaf_name [$leaf getName]
            set gate [gate_above $leaf]
            dict lappend leaf_flops $leaf_name $name
            if {$gate ni $spare_leaf_gates} {
                lappend wrong_gate "$name under $gate"
            } elseif {$gate eq "none" && [info exists spare_ungated_domains] && $domain ni $spare_ungated_domains} {
                lappend wrong_gate "$name under no gate on $domain"
            }
        }
        if {$domain ne [dict get $cluster_domain $index]} {
            lappend wrong_domain "$name on $domain in a cluster of [dict get $cluster_domain $index]"
        }
        set scan_faults {}
        foreach pin {SI SE} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![tie_driven [$iterm getNet]]} {
                lappend scan_faults "$pin not tied"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [output_readers [$iterm getNet]]} {
                lappend scan_faults "[[$iterm getMTerm] getName] read"
            }
        }
        if {[llength $scan_faults]} {
            lappend on_chain "$name ([join $scan_faults {, }])"
        }
        lappend flop_rows [list $name $domain $leaf_name $gate [dict get $cluster_domain $index]]
    }
}

# tie stubs
proc net_adjacency {node_count boxes} {
    set adjacent [lrepeat $node_count {}]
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
    return $adjacent
}

# The nodes reached from a start without passing the nodes left out.
proc reached {adjacent start left_out} {
    set seen [dict create $start 1]
    set queue [list $start]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        foreach next [lindex $adjacent [lindex $queue $head]] {
            if {![dict exists $left_out $next] && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
    return $seen
}

set input_count 0
set untied {}
set foreign {}
set open_pins {}
set uncut {}
set read_outputs {}
set output_count 0
set net_cache {}
set tie_net_count 0
set unrouted_nets {}
set pin_state {}
set pin_net {}
set output_net {}
dict for {index entries} $clusters {
    foreach entry $entries {
        lassign $entry label inst
        set master [$inst getMaster]
        if {[$master getName] eq $spare_tie} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin "[$inst getName]/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT"} {
                incr output_count
                if {[$iterm getNet] ne "NULL" && [output_readers [$iterm getNet]]} {
                    lappend read_outputs $pin
                    dict set output_net [$inst getName] [$mterm getName] [[$iterm getNet] getName]
                }
                continue
            }
            if {[$mterm getIoType] ne "INPUT" || ([$master getName] eq $spare_flop && [$mterm getName] eq "CLK")} {
                continue
            }
            incr input_count
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {!$fix_mode} {
                    lappend untied "$pin (no net)"
                }
                dict set pin_state [$inst getName] [$mterm getName] open
                continue
            }
            set drivers [lmap other [$net getITerms] {
                expr {[$other isOutputSignal] ? [$other getInst] : [continue]}
            }]

            # In fix mode an input may leave its tie for a net of the logic,
            # which has a driver of its own and no spare tie.
            if {$fix_mode} {
                set tie_drivers [lmap driver $drivers {
                    expr {[[$driver getMaster] getName] eq $spare_tie && [dict exists $spare_of [$driver getName]]
                        ? $driver : [continue]}
                }]
                if {[llength $drivers] + [llength [$net getBTerms]] == 0} {
                    dict set pin_state [$inst getName] [$mterm getName] open
                    dict set pin_net [$inst getName] [$mterm getName] [$net getName]
                    continue
                }
                if {[llength $tie_drivers] == 0} {
                    dict set pin_state [$inst getName] [$mterm getName] logic
                    dict set pin_net [$inst getName] [$mterm getName] [$net getName]
                    continue
                }
            }
            dict set pin_state [$inst getName] [$mterm getName] fault
            set own_tie [format "spare_c%02d_tie" $index]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]]
                || ![string match ${own_tie}* [[lindex $drivers 0] getName]]
                || [[[lindex $drivers 0] getMaster] getName] ne $spare_tie} {
                lappend untied "$pin ([llength $drivers] drivers on [$net getName])"
                continue
            }
            set tie [lindex $drivers 0]
            set others [lmap other [$net getITerms] {
                set other_inst [$other getInst]
                expr {$other_inst eq $tie || ([dict exists $spare_of [$other_inst getName]]
                    && [$other isInputSignal] && [[$other_inst getMaster] getName] ne $spare_tie)
                    ? [continue] : "[$other_inst getName]/[[$other getMTerm] getName]"}
            }]
            if {[llength $others]} {
                lappend foreign "$pin ([$net getName] holds [lindex $others 0])"
                continue
            }

            if {![dict exists $net_cache [$net getName]]} {
                incr tie_net_count
                lassign [net_shapes $net] pin_node node_count boxes
                dict set net_cache [$net getName] [list $pin_node [net_adjacency $node_count $boxes]]
            }
            lassign [dict get $net_cache [$net getName]] pin_node adjacent
            set tie_node [dict get $pin_node "[$tie getName]/L"]
            set whole [reached $adjacent $tie_node {}]
            if {![dict exists $whole [dict get $pin_node $pin]]} {
                if {[$net getWire] eq "NULL"} {
                    lappend open_pins "$pin ([$net getName] is not routed)"
                    dict set unrouted_nets [$net getName] 1
                } else {
                    lappend open_pins "$pin (no wire to [$tie getName])"
                }
                dict set pin_state [$inst getName] [$mterm getName] open
                continue
            }
            set cut_off {}
            set rest [reached $adjacent $tie_node [dict create [dict get $pin_node $pin] 1]]
            dict for {other node} $pin_node {
                if {$other ne $pin && [dict exists $whole $node] && ![dict exists $rest $node]} {
                    lappend cut_off $other
                }
            }
            if {[llength $cut_off]} {
                lappend uncut "$pin (cutting it parts [lindex $cut_off 0] from [$tie getName])"
            }
            dict set pin_state [$inst getName] [$mterm getName] tie
            dict set pin_net [$inst getName] [$mterm getName] [$tie getName]
        }
    }
}

# placement
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box dy] [[$row getSite] getWidth]]
}

# Each macro's pin edge is the edge that its connected pins lie nearest to.
set halo [expr {round($macro_halo * $dbu)}]
set keepout [expr {round($spare_pin_keepout * $dbu)}]
set macro_zones {}
set macro_lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mx1 my1 mx2 my2
    set edges {left 0 right 0 bottom 0 top 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set gaps [list left [expr {[$pin_box xMin] - $mx1}] right [expr {$mx2 - [$pin_box xMax]}] \
            bottom [expr {[$pin_box yMin] - $my1}] top [expr {$my2 - [$pin_box yMax]}]]
        dict incr edges [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    }
    lappend macro_zones [list "halo of [$inst getName]" \
        [expr {$mx1 - $halo}] [expr {$my1 - $halo}] [expr {$mx2 + $halo}] [expr {$my2 + $halo}]]
    set pin_edges {}
    dict for {edge count} $edges {
        if {$count == 0} {
            continue
        }
        lappend pin_edges "$edge ($count pins)"
        switch $edge {
            left { set strip [list [expr {$mx1 - $keepout}] $my1 $mx1 $my2] }
            right { set strip [list $mx2 $my1 [expr {$mx2 + $keepout}] $my2] }
            bottom { set strip [list $mx1 [expr {$my1 - $keepout}] $mx2 $my1] }
            top { set strip [list $mx1 $my2 $mx2 [expr {$my2 + $keepout}]] }
        }
        lappend macro_zones [list "pin strip of [$inst getName]" {*}$strip]
    }
    lappend macro_lines [format "%-36s %8.2f %8.2f %8.2f %8.2f  %s" [$inst getName] \
        [um $mx1] [um $my1] [um $mx2] [um $my2] [join $pin_edges {, }]]
}

# M2 of the clock network in the start layout
# Spares keep clear of the clock wiring that stood when they were placed.
# The branches that the ECO routed to the spare flops came after and do not
# count.
set bin [expr {5 * $dbu}]
set clock_m2 {}
set start_m2 {}
set start_nets {}
if {$start_file ne ""} {
    set channel [open $start_shapes]
    set start_lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $start_lines 0] ne [list dbu $dbu]} {
        error "$start_shapes: [lindex $start_lines 0] where the layout has dbu $dbu"
    }
    if {[lindex $start_lines end 0] ne "end" || [lindex $start_lines end 1] != [llength $start_lines] - 2} {
        error "$start_shapes: cut short or unreadable at its end"
    }
    if {[llength $start_lines] == 2} {
        error "$start_file has no clock wiring on M2"
    }
    foreach line [lrange $start_lines 1 end-1] {
        if {[llength $line] != 5} {
            error "$start_shapes: unreadable line $line"
        }
        lassign $line name x1 y1 x2 y2
        lappend start_m2 [list $x1 $y1 $x2 $y2]
        dict set start_nets $name 1
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set line_index [expr {$y1 / $bin}]} {$line_index <= $y2 / $bin} {incr line_index} {
                dict lappend clock_m2 "$column $line_index" [list $name $x1 $y1 $x2 $y2]
            }
        }
    }
}

set unplaced {}
set off_row {}
set in_zone {}
set under_clock {}
set spare_count 0
dict for {index entries} $clusters {
    foreach entry $entries {
        lassign $entry label inst
        incr spare_count
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend unplaced $name
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set in_row 0
        if {[dict exists $rows_at $y1]} {
            foreach row [dict get $rows_at $y1] {
                lassign $row row_x1 row_x2 row_height site
                if {$x1 >= $row_x1 && $x2 <= $row_x2 && ($x1 - $row_x1) % $site == 0 && $y2 - $y1 == $row_height} {
                    set in_row 1
                }
            }
        }
        if {!$in_row} {
            lappend off_row $name
        }
        foreach zone $macro_zones {
            lassign $zone zone_name zx1 zy1 zx2 zy2
            if {$x1 < $zx2 && $zx1 < $x2 && $y1 < $zy2 && $zy1 < $y2} {
                lappend in_zone "$name in the $zone_name"
            }
        }
        set hit ""
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin && $hit eq ""} {incr column} {
            for {set line [expr {$y1 / $bin}]} {$line <= $y2 / $bin && $hit eq ""} {incr line} {
                if {![dict exists $clock_m2 "$column $line"]} {
                    continue
                }
                foreach shape [dict get $clock_m2 "$column $line"] {
                    lassign $shape net_name sx1 sy1 sx2 sy2
                    if {$x1 < $sx2 && $sx1 < $x2 && $y1 < $sy2 && $sy1 < $y2} {
                        set hit $net_name
                        break
                    }
                }
            }
        }
        if {$hit ne ""} {
            lappend under_clock "$name under $hit"
        }
    }
}

# flop rooms
# A flop room is a stretch of a row, at least a spare flop wide, that holds
# no cell but fill, decap and spares, and lies clear of the macro halos, the
# pin strips and the start layout's clock M2. Only there can a cluster keep
# its flop, so a logic cell with no room within reach cannot have a complete
# cluster within reach either.
set flop_master [[ord::get_db] findMaster $spare_flop]
if {$flop_master eq "NULL"} {
    error "no cell $spare_flop in the libraries"
}
set flop_width [$flop_master getWidth]

set row_list {}
set row_span 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    set row_span [expr {max($row_span, [$box dy])}]
}
set row_lows [lsort -integer -unique [lmap row $row_list { lindex $row 0 }]]

set blocked {}
proc block_rows {x1 y1 x2 y2} {
    set index [lsearch -integer -sorted -bisect $::row_lows [expr {$y2 - 1}]]
    for {} {$index >= 0} {incr index -1} {
        set low [lindex $::row_lows $index]
        if {$low + $::row_span <= $y1} {
            break
        }
        dict lappend ::blocked $low [list $x1 $x2]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getName] in $fill_cells || [dict exists $spare_of [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach zone $macro_zones {
    block_rows {*}[lrange $zone 1 4]
}
foreach shape $start_m2 {
    block_rows {*}$shape
}

# Rooms are kept as the range of site-aligned flop centres in each stretch.
set room_bin [expr {10 * $dbu}]
set room_bins {}
set room_count 0
foreach row $row_list {
    lassign $row low high row_x1 row_x2 site
    set spans [expr {[dict exists $blocked $low] ? [lsort -integer -index 0 [dict get $blocked $low]] : {}}]
    lappend spans [list $row_x2 $row_x2]
    set x $row_x1
    foreach span $spans {
        lassign $span x1 x2
        set x1 [expr {min($x1, $row_x2)}]
        if {$x1 > $x} {
            set first [expr {$row_x1 - (($row_x1 - $x) / $site) * $site}]
            set last [expr {$row_x1 + (($x1 - $flop_width - $row_x1) / $site) * $site}]
            if {$last >= $first} {
                set room [list [expr {($low + $high) / 2.0}] [expr {$first + $flop_width / 2.0}] \
                    [expr {$last + $flop_width / 2.0}] $site]
                incr room_count
                set line [expr {int(floor([lindex $room 0] / $room_bin))}]
                for {set column [expr {int(floor([lindex $room 1] / $room_bin))}]} \
                    {$column <= int(floor([lindex $room 2] / $room_bin))} {incr column} {
                    dict lappend room_bins "$column $line" $room
                }
            }
        }
        set x [expr {max($x, $x2)}]
    }
}

# Rings of bins are searched outward until no unseen bin can hold a nearer
# room.
set die [$block getDieArea]
set room_rings [expr {int(ceil(max([$die dx], [$die dy]) / double($room_bin))) + 1}]
proc nearest_room {x y} {
    set x [expr {$x * $::dbu}]
    set y [expr {$y * $::dbu}]
    set column [expr {int(floor($x / $::room_bin))}]
    set line [expr {int(floor($y / $::room_bin))}]
    set best Inf
    set spot {}
    for {set ring 0} {$ring <= $::room_rings} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring || ![dict exists $::room_bins "[expr {$column + $dx}] [expr {$line + $dy}]"]} {
                    continue
                }
                foreach room [dict get $::room_bins "[expr {$column + $dx}] [expr {$line + $dy}]"] {
                    lassign $room room_y first last site
                    set step [expr {min(max(round(($x - $first) / $site), 0), round(($last - $first) / $site))}]
                    set room_x [expr {$first + $step * $site}]
                    set distance [expr {hypot($room_x - $x, $room_y - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set spot [list $room_x $room_y]
                    }
                }
            }
        }
        if {$best <= $ring * $::room_bin} {
            break
        }
    }
    return [list [expr {$best / $::dbu}] [lmap value $spot { expr {$value / $::dbu} }]]
}

# A cramped cell still needs a complete cluster within 1 um past the reach,
# so that a cluster packed away from the nearest room still fails.
set cramped_reach [expr {$spare_reach + 1.0}]
set cramped {}
set judged 0
set farthest {0.0 "" ""}
set over_reach 0
if {$room_count} {
    foreach inst $logic {
        set name [$inst getName]
        lassign [centre $inst] x y
        lassign [nearest_room $x $y] room spot
        set reach [expr {[dict exists $cluster_reach $name] ? [dict get $cluster_reach $name] : {Inf {}}}]
        if {$room > $spare_reach} {
            lappend cramped [list $name $x $y $room $spot {*}$reach]
            continue
        }
        incr judged
        if {[lindex $reach 0] > [lindex $farthest 0]} {
            set farthest [list [lindex $reach 0] $name [lindex $reach 1]]
        }
        if {[lindex $reach 0] > $spare_reach} {
            incr over_reach
        }
    }
}
set cramped_worst {0.0 ""}
foreach entry $cramped {
    if {[lindex $entry 5] > [lindex $cramped_worst 0]} {
        set cramped_worst [list [lindex $entry 5] [lindex $entry 0]]
    }
}

# report: clusters
say "clusters"
say [format "%-7s %8s %8s  %-31s %5s %5s %4s %8s %6s  %s" cluster x y "box (um)" gates flops ties complete served domain]
dict for {index info} $cluster_info {
    set box [lmap value [dict get $info box] { format %.2f [um $value] }]
    say [format "%-7s %8.2f %8.2f  %-31s %2d/%-2d %5d %4d %8s %6d  %s" [format %02d $index] \
        [dict get $info x] [dict get $info y] [join $box { }] [dict get $info gates] [dict size $gate_master] \
        [dict get $info flops] [dict get $info ties] [expr {[dict get $info complete] ? "yes" : "no"}] \
        [dict get $info served] [dict get $cluster_domain $index]]
}
say "centre: mean of the cluster's cell centres; served: logic cells nearest to the centre; domain: that of most\
    of the served cells other than buffers"
rule clusters [expr {[dict size $clusters] > 0 && [llength $incomplete] == 0 && [llength $strays] == 0}] \
    [none_found [dict size $clusters] "spare clusters" "[dict size $clusters] clusters,\
    [llength $complete_clusters] complete, [llength $incomplete] incomplete,\
    [llength $strays] cells outside the mix[first_of [concat $incomplete $strays]]"]
list_faults [concat $incomplete $strays]
say ""

# report: reach
say "reach"
say [format "logic cells: %d placed (%d unplaced left out)" [llength $logic] $unplaced_logic]
say [format "flop rooms: %d stretches of a row with room for %s (%.2f um), clear of every cell but fill,\
    decap and spares, of the macro halos and pin strips%s" $room_count $spare_flop [um $flop_width] \
    [expr {$start_file eq "" ? "" : ", and of the start layout's clock M2"}]]
if {[llength $cramped]} {
    say [format "cramped: %d logic cells have no flop room within %.1f um, so no complete cluster can lie\
        within reach of them. They are left out of the reach rule and must have a complete cluster within\
        %.1f um instead." [llength $cramped] $spare_reach $cramped_reach]
    say [format "%-36s %8s %8s  %-17s %9s %12s  %s" "cramped cell" x y "nearest flop room" "room (um)" \
        "cluster (um)" cluster]
    foreach entry [lsort -real -decreasing -index 3 $cramped] {
        lassign $entry name x y room spot reach index
        if {$index eq ""} {
            set reach none
            set index -
        } else {
            set reach [format %.2f $reach]
            set index [format %02d $index]
        }
        say [format "%-36s %8.2f %8.2f  %8.2f %8.2f %9.2f %12s  %s" $name $x $y {*}$spot $room $reach $index]
    }
} else {
    say [format "cramped: none, every logic cell has a flop room within %.1f um" $spare_reach]
}
set cramped_detail [expr {[llength $cramped] ? [format ", %d cramped cells left out, worst %.2f um at %s against %.1f" \
    [llength $cramped] {*}$cramped_worst $cramped_reach] : ""}]
if {$room_count == 0} {
    rule reach 0 "no flop room in the layout, so cramped cells cannot be told from the rest"
} elseif {[llength $complete_clusters]} {
    lassign $farthest reach cell index
    say [format "farthest judged logic cell: %s, %.2f um from the farthest cell of cluster %02d" $cell $reach $index]
    rule reach [expr {$reach <= $spare_reach && $judged > 0 && [lindex $cramped_worst 0] <= $cramped_reach}] \
        [format "%.2f um at %s, limit %.1f, %d of %d judged logic cells over%s" $reach $cell $spare_reach \
            $over_reach $judged $cramped_detail]
} else {
    rule reach 0 "no complete cluster to measure [llength $logic] logic cells against"
}
say ""

# report: density
say "density of clusters by clock domain"
set cluster_count [dict size $cluster_info]
set domain_clusters {}
dict for {index domain} $cluster_domain {
    dict incr domain_clusters $domain
}
set domains $spare_domains
foreach domain [lsort [concat [dict keys $domain_cells] [dict keys $domain_clusters]]] {
    if {$domain ni $domains} {
        lappend domains $domain
    }
}
set mean [expr {$cluster_count ? double([llength $logic]) / $cluster_count : 0.0}]
say [format "%-9s %11s %8s %14s %8s" domain "logic cells" clusters "cells/cluster" "to mean"]
set density_faults {}
foreach domain $domains {
    set cells [expr {[dict exists $domain_cells $domain] ? [dict get $domain_cells $domain] : 0}]
    set count [expr {[dict exists $domain_clusters $domain] ? [dict get $domain_clusters $domain] : 0}]
    set per [expr {$count ? double($cells) / $count : Inf}]
    set ratio [expr {$count && $mean > 0 ? $per / $mean : Inf}]
    set judged [expr {$domain in $spare_domains && $cells >= 2000}]
    say [format "%-9s %11d %8d %14s %8s%s" $domain $cells $count \
        [expr {$count ? [format %.0f $per] : "-"}] [expr {$count ? [format %.2f $ratio] : "-"}] \
        [expr {$judged ? "" : "  exempt"}]]
    if {$judged && !($ratio >= 0.5 && $ratio <= 2.0)} {
        lappend density_faults [format "%s at %s times the mean" $domain \
            [expr {$count ? [format %.2f $ratio] : "infinite"}]]
    }
}
say [format "%-9s %11d %8d %14s" all [llength $logic] $cluster_count [format %.0f $mean]]
say "exempt: under 2000 logic cells, or no clock domain (none: no register within reach of 40-pin nets)"
rule registers_clocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] registers without exactly one clock[first_of $unclocked]"
list_faults $unclocked
rule density [expr {$cluster_count > 0 && [llength $density_faults] == 0}] \
    "[llength $density_faults] domains outside 0.5 to 2 times the mean of [format %.0f $mean] cells per cluster[first_of $density_faults]"
say ""

# report: spare flops
say "spare flops"
say [format "%-20s %-9s %-9s %-40s %s" flop domain cluster leaf "clock gate"]
foreach row $flop_rows {
    lassign $row name domain leaf gate home
    say [format "%-20s %-9s %-9s %-40s %s" $name $domain $home $leaf $gate]
}
set shared_leaves [lmap {leaf flops} $leaf_flops { expr {[llength $flops] > 1 ? $leaf : [continue]} }]
say "[dict size $leaf_flops] leaves with spare flops, [llength $shared_leaves] with more than one"
set short {}
foreach domain $spare_domains {
    say [format "%-9s %d spare flops" $domain [dict get $flop_count $domain]]
    if {[dict get $flop_count $domain] < $spare_min_flops} {
        lappend short "$domain has [dict get $flop_count $domain]"
    }
}
set strange [lmap domain [dict keys $flop_count] { expr {$domain in $spare_domains ? [continue] : $domain} }]
foreach domain $strange {
    lappend short "[dict get $flop_count $domain] flops on $domain"
}
rule flops_per_domain [expr {[llength $short] == 0}] \
    "at least $spare_min_flops in each of [join $spare_domains {, }], [llength $short] short[first_of $short]"
rule flop_leaves [expr {[llength $flop_rows] > 0 && [llength $off_leaf] == 0 && [llength $wrong_gate] == 0}] \
    [none_found [llength $flop_rows] "spare flops" "[llength $flop_rows] flops, [llength $off_leaf] off a clock leaf,\
    [llength $wrong_gate] under a gate outside the allowed ones[first_of [concat $off_leaf $wrong_gate]]"]
list_faults [concat $off_leaf $wrong_gate]
rule flop_domains [expr {[llength $flop_rows] > 0 && [llength $wrong_domain] == 0}] \
    [none_found [llength $flop_rows] "spare flops" \
        "[llength $wrong_domain] flops on another domain than their cluster's[first_of $wrong_domain]"]
list_faults $wrong_domain
if {!$fix_mode} {
    rule flop_scan [expr {[llength $flop_rows] > 0 && [llength $on_chain] == 0}] \
        [none_found [llength $flop_rows] "spare flops" \
            "[llength $on_chain] flops with SI or SE untied or an output read[first_of $on_chain]"]
    list_faults $on_chain
}
say ""

# report: ties and outputs
say "tie stubs"
say "$input_count spare inputs on $tie_net_count tie nets, $output_count spare outputs"
say "[llength $untied] not on a tie of their own cluster, [llength $foreign] on a net with other pins,\
    [llength $open_pins] without a wire to their tie, [llength $uncut] whose stub cannot be cut alone"
set tied_inputs $input_count
if {$fix_mode} {
    set logic_inputs [llength [lsearch -all [concat {*}[lmap {name states} $pin_state { dict values $states }]] logic]]
    set tied_inputs [expr {$input_count - $logic_inputs}]
    say "$logic_inputs of them moved to logic nets by the fix, which tie_inputs and tie_stubs leave to the fix rules"
    rule tie_inputs [expr {$input_count > 0 && [llength $untied] == 0 && [llength $foreign] == 0}] \
        [none_found $input_count "spare inputs" "$tied_inputs inputs off logic nets, [llength $untied] on another\
        cluster's tie or a net of several drivers, [llength $foreign] on a tie net with other pins[first_of [concat $untied $foreign]]"]
} else {
    rule tie_inputs [expr {$input_count > 0 && [llength $untied] == 0 && [llength $foreign] == 0}] \
        [none_found $input_count "spare inputs" "$input_count inputs, [llength $untied] untied or on another tie,\
        [llength $foreign] sharing a net with other pins[first_of [concat $untied $foreign]]"]
}
list_faults [concat $untied $foreign]
rule tie_stubs [expr {$tie_net_count > 0 && [llength $open_pins] == 0 && [llength $uncut] == 0}] \
    [none_found $tie_net_count "tie nets of spare inputs" "$tied_inputs inputs on $tie_net_count\
    [expr {[dict size $unrouted_nets] ? "tie nets, [dict size $unrouted_nets] of them not routed" : "routed tie nets"}],\
    [llength $open_pins] open, [llength $uncut] that other pins hang on[first_of [concat $open_pins $uncut]]"]
list_faults [concat $open_pins $uncut]
if {!$fix_mode} {
    rule open_outputs [expr {$output_count > 0 && [llength $read_outputs] == 0}] \
        [none_found $output_count "spare outputs" "$output_count outputs, [llength $read_outputs] read[first_of $read_outputs]"]
    list_faults $read_outputs
}
say ""

# report: spares used and free
if {$fix_mode} {
    say "spares used and free"
    say "rules of the fix mode, in place of flop_scan and open_outputs of the spare release:"
    say "  a spare gate is used when its output drives a net that a pin or port reads, a spare flop when its D is on a\
        logic net or its QN is read, and every other spare is free"
    say "  a logic net has a driver or a port and no spare tie on it"
    say "  inputs_connected: no spare input is open, that is without a net, on a net without a driver, or on a tie net\
        without a wire to its pin"
    say "  used_spares: a used gate has at least one input on a logic net, since with every input tied it drives a\
        constant. A used flop has D, SI and SE on logic nets and its QN read, so it holds logic and joins a chain"
    say "  free_spares: a free spare has every input on a tie of its own cluster and its output unread"
    say "  tie_nets: every spare tie of [file tail $fix_start_file] still holds exactly the inputs it held there, less\
        those moved to logic nets of used spares, and no other"
    say "  tie_inputs and tie_stubs above judge only the inputs that are not on logic nets"

    set used_names {}
    set used_faults {}
    set free_faults {}
    set open_inputs {}
    set master_counts {}
    set cluster_counts {}
    dict for {index entries} $clusters {
        foreach entry [lsort -index 0 $entries] {
            lassign $entry label inst
            set master [[$inst getMaster] getName]
            if {$master eq $spare_tie} {
                continue
            }
            set name [$inst getName]
            set states [expr {[dict exists $pin_state $name] ? [dict get $pin_state $name] : {}}]
            set outputs [expr {[dict exists $output_net $name] ? [dict get $output_net $name] : {}}]
            set logic_pins [dict keys [dict filter $states value logic]]
            dict for {pin state} $states {
                if {$state eq "open"} {
                    set where [expr {[dict exists $pin_net $name $pin] ? " on [dict get $pin_net $name $pin]" : ""}]
                    lappend open_inputs "$name/$pin$where"
                }
            }
            if {$master eq $spare_flop} {
                set is_used [expr {[dict size $outputs] > 0 || "D" in $logic_pins}]
            } else {
                set is_used [expr {[dict size $outputs] > 0}]
            }
            dict set master_counts $master [list {*}[expr {[dict exists $master_counts $master]
                ? [dict get $master_counts $master] : {}}] $is_used]
            dict lappend cluster_counts $index [list $label $is_used]
            if {$is_used} {
                lappend used_names $name
                if {$master eq $spare_flop} {
                    set missing [lmap pin {D SI SE} { expr {$pin in $logic_pins ? [continue] : $pin} }]
                    if {[llength $missing]} {
                        lappend used_faults "$name ([join $missing {, }] not on a logic net)"
                    }
                    if {[dict size $outputs] == 0} {
                        lappend used_faults "$name (QN not read)"
                    }
                } elseif {[llength $logic_pins] == 0} {
                    lappend used_faults "$name (drives [join [dict values $outputs] {, }] with every input on its tie)"
                }
            } else {
                set off [lmap {pin state} $states { expr {$state eq "tie" ? [continue] : "$pin $state"} }]
                if {[dict size $outputs]} {
                    lappend off "output read"
                }
                if {[llength $off]} {
                    lappend free_faults "$name ([join $off {, }])"
                }
            }
        }
    }

    # ties against the start layout
    set tie_now {}
    dict for {name states} $pin_state {
        dict for {pin state} $states {
            if {$state eq "tie"} {
                dict lappend tie_now [dict get $pin_net $name $pin] $name/$pin
            }
        }
    }
    set kept 0
    set moved 0
    set tie_faults {}
    dict for {tie pins} $start_ties {
        set now [expr {[dict exists $tie_now $tie] ? [dict get $tie_now $tie] : {}}]
        foreach pin $pins {
            lassign [split $pin /] name pin_name
            if {$pin in $now} {
                incr kept
            } elseif {$name in $used_names && [dict exists $pin_state $name $pin_name]
                && [dict get $pin_state $name $pin_name] eq "logic"} {
                incr moved
            } else {
                set state [expr {[dict exists $pin_state $name $pin_name] ? [dict get $pin_state $name $pin_name] : "gone"}]
                lappend tie_faults "$pin left $tie ($state)"
            }
        }
        foreach pin $now {
            if {$pin ni $pins} {
                lappend tie_faults "$pin joined $tie"
            }
        }
    }
    dict for {tie pins} $tie_now {
        if {![dict exists $start_ties $tie]} {
            lappend tie_faults "$tie holds [llength $pins] inputs and is no spare tie of the start layout"
        }
    }

    say [format "%-22s %6s %5s %5s" function cells used free]
    foreach master [lsort [dict keys $master_counts]] {
        set flags [dict get $master_counts $master]
        set count_used [tcl::mathop::+ 0 {*}$flags]
        say [format "%-22s %6d %5d %5d" $master [llength $flags] $count_used [expr {[llength $flags] - $count_used}]]
    }
    say [format "%-7s %6s %5s %5s  %s" cluster cells used free "used cells"]
    foreach index [lsort -integer [dict keys $cluster_counts]] {
        set entries [dict get $cluster_counts $index]
        set labels [lmap entry $entries { expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]} }]
        say [format "%-7s %6d %5d %5d  %s" [format %02d $index] [llength $entries] [llength $labels] \
            [expr {[llength $entries] - [llength $labels]}] [expr {[llength $labels] ? [join $labels { }] : "-"}]]
    }
    if {[llength $used_names]} {
        say "used spares"
        foreach name $used_names {
            set inputs [lmap {pin state} [dict get $pin_state $name] {
                string cat $pin = [expr {[dict exists $pin_net $name $pin] ? [dict get $pin_net $name $pin] : $state}]
            }]
            set outputs [expr {[dict exists $output_net $name] ? [dict get $output_net $name] : {}}]
            say [format "  %-20s %-22s %s  from %s" $name [[[$block findInst $name] getMaster] getName] \
                [expr {[dict size $outputs] ? [join [lmap {pin net} $outputs { string cat $pin = $net }] { }] : "output open"}] \
                [join $inputs { }]]
        }
    }
    set spare_cells [tcl::mathop::+ 0 {*}[lmap {master flags} $master_counts { llength $flags }]]
    say "[llength $used_names] spares used, [expr {$spare_cells - [llength $used_names]}] free;\
        ties: $kept inputs kept, $moved moved to logic nets"
    rule inputs_connected [expr {$input_count > 0 && [llength $open_inputs] == 0}] \
        [none_found $input_count "spare inputs" "$input_count inputs, [llength $open_inputs] open[first_of $open_inputs]"]
    list_faults $open_inputs
    rule used_spares [expr {[llength $used_faults] == 0}] \
        "[llength $used_names] used, [llength $used_faults] without their logic inputs or output[first_of $used_faults]"
    list_faults $used_faults
    rule free_spares [expr {$spare_cells > 0 && [llength $free_faults] == 0}] \
        [none_found $spare_cells "spares" "[expr {$spare_cells - [llength $used_names]}] free,\
        [llength $free_faults] with an input off its tie or the output read[first_of $free_faults]"]
    list_faults $free_faults
    rule tie_nets [expr {[dict size $start_ties] > 0 && [llength $tie_faults] == 0}] \
        "[dict size $start_ties] ties of the start layout, $kept inputs kept, $moved moved to logic nets,\
        [llength $tie_faults] inputs or ties amiss[first_of $tie_faults]"
    list_faults $tie_faults
    say ""
}

# report: placement
say "placement"
say [format "%-36s %8s %8s %8s %8s  %s" macro x1 y1 x2 y2 "pin edges"]
foreach line $macro_lines {
    say $line
}
if {$start_file ne ""} {
    say "[llength $start_m2] M2 shapes of [dict size $start_nets] clock nets in the start layout [file tail $start_file]"
}
rule placement [expr {$spare_count > 0 && [llength $unplaced] == 0 && [llength $off_row] == 0}] \
    [none_found $spare_count spares "$spare_count spares, [llength $unplaced] unplaced,\
    [llength $off_row] off the rows[first_of [concat $unplaced $off_row]]"]
list_faults [concat $unplaced $off_row]
rule macro_keepouts [expr {$spare_count > 0 && [llength $in_zone] == 0}] \
    [none_found $spare_count spares "[llength $in_zone] spares in a macro halo of $macro_halo um or a pin strip\
    of $spare_pin_keepout um[first_of $in_zone]"]
list_faults $in_zone
if {$start_file ne ""} {
    rule clock_m2 [expr {$spare_count > 0 && [llength $under_clock] == 0}] \
        [none_found $spare_count spares "[llength $under_clock] spares under M2 of the start layout's clock network[first_of $under_clock]"]
    list_faults $under_clock
}
say ""

} message options]
if {$body} {
    stop "[lindex [split $message \n] 0] ([lindex [split [dict get $options -errorinfo] \n] end])"
}

# verdict
if {[llength $misses]} {
    set verdict "spare report: FAIL, [llength $misses] misses in $rules rules, first [lindex $misses 0]"
} else {
    set verdict "spare report: PASS, $rules rules, [dict size $cluster_info] clusters"
}
say $verdict
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "$verdict ($report_file)"
exit [expr {[llength $misses] > 0}]

# Release 1.2 ECO on the 1.1 routed layout: SRAM clock buffers sized for
# their load, and tied-off spare clusters, through placement and routing

source flow/polar_tx_spare.cfg.tcl
set stage_input $spare_start
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/tool_options.tcl
source flow/report.tcl
source flow/clock_nets.tcl
set db [ord::get_db]

if {[info exists ::env(FLOW_ECO_TOOL_OPTIONS)] && $::env(FLOW_ECO_TOOL_OPTIONS) ne ""} {
    source $::env(FLOW_ECO_TOOL_OPTIONS)
}

proc spare_say {text} {
    puts "spare: $text"
}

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

# transition limit of this release, in both modes
foreach mode [dict keys $mode_constraints] {
    utl::teeStringBegin
    read_sdc -mode $mode $transition_constraints
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
        error "$transition_constraints in $mode: $unmatched"
    }
}
set_mode func
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# clock wiring and cells before the change
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set codes {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getCoord $index]
    }
    return $codes
}

set clock_nets [clock_network_nets]
set clock_wires {}
foreach net $clock_nets {
    dict set clock_wires [$net getName] [wire_signature $net]
}
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SRAM clock buffers
# Each buffer tries the sizes in order on the 1.1 wiring, from its own size
# up, and keeps the first whose output and SRAM clock pins meet the target.
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "the clock pin [$inst getName]/[[$iterm getMTerm] getName] has no buffer of its own"
        }
        dict lappend macro_buffers [$driver getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    return $worst
}

set resized {}
set buffer_nets {}
dict for {name sram_pins} $macro_buffers {
    set inst [$block findInst $name]
    set old_master [[$inst getMaster] getName]
    set before [list [worst_slew $name/Y] [worst_slew $sram_pins]]
    set chosen ""
    set first [lsearch -exact $macro_clock_buffer_sizes $old_master]
    if {$first < 0} {
        error "$name is a $old_master, which is not among the sizes to try"
    }
    foreach size [lrange $macro_clock_buffer_sizes $first end] {
        replace_cell $name $size
        set output [worst_slew $name/Y]
        set pins [worst_slew $sram_pins]
        if {$output <= $macro_clock_slew && $pins <= $macro_clock_slew} {
            set chosen $size
            break
        }
    }
    if {$chosen eq ""} {
        error "no buffer size meets $macro_clock_slew ps at $name ([format %.1f $output] ps at Y)"
    }
    spare_say [format "%s: %s to %s, %.1f to %.1f ps at Y, %.1f to %.1f ps at the SRAM" $name $old_master $chosen \
        [lindex $before 0] $output [lindex $before 1] $pins]
    if {$chosen ne $old_master} {
        dict set resized $name [list $old_master $chosen]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                dict set buffer_nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
}

# Fill and decap cells leave, and come back once the new cells have places.
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
spare_say "$fill_count fill cells taken out"
global_route -start_incremental

# Only the named cells may move, so every other cell is locked around
# legalization.
proc legalize_only {names} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A larger buffer that overlaps its neighbours moves to the nearest legal
# site.
set moved {}
if {[dict size $resized]} {
    legalize_only $resized
    dict for {name sizes} $resized {
        set location [[$block findInst $name] getLocation]
        lassign [dict get $old_cells $name] - x y
        if {$location ne [list $x $y]} {
            dict set moved $name [list $x $y {*}$location]
            spare_say [format "%s moved from %.3f %.3f to %.3f %.3f" $name [um $x] [um $y] \
                [um [lindex $location 0]] [um [lindex $location 1]]]
        }
    }
}


# closed sites
# Rows under clock wiring on M2 stay closed, except under the nets of the
# resized buffers, which are routed again. So do each macro's halo and the
# strip in front of its pins.
set closed {}
foreach net $clock_nets {
    if {[dict exists $buffer_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M2" in $layers} {
            lappend closed [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    set pin_box ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        if {$pin_box eq ""} {
            set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $pin_box x1 y1 x2 y2
            set pin_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
    }
    lassign $pin_box x1 y1 x2 y2
    set depth [dbu $spare_pin_keepout]
    set edges [list \
        left [expr {$x1 - [$macro_box xMin]}] right [expr {[$macro_box xMax] - $x2}] \
        bottom [expr {$y1 - [$macro_box yMin]}] top [expr {[$macro_box yMax] - $y2}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    switch $edge {
        left { set strip [list [expr {[$macro_box xMin] - $depth}] [$macro_box yMin] [$macro_box xMin] [$macro_box yMax]] }
        right { set strip [list [$macro_box xMax] [$macro_box yMin] [expr {[$macro_box xMax] + $depth}] [$macro_box yMax]] }
        bottom { set strip [list [$macro_box xMin] [expr {[$macro_box yMin] - $depth}] [$macro_box xMax] [$macro_box yMin]] }
        top { set strip [list [$macro_box xMin] [$macro_box yMax] [$macro_box xMax] [expr {[$macro_box yMax] + $depth}]] }
    }
    lappend keepouts [list [$inst getName] $edge {*}$strip]
    lappend closed [odb::dbBlockage_create $block {*}$strip]

    # Rows reach into the halo on some sides, so it is closed as well.
    set halo [dbu $macro_halo]
    lappend closed [odb::dbBlockage_create $block [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
        [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]
}
foreach keepout $keepouts {
    lassign $keepout name edge x1 y1 x2 y2
    spare_say [format "pin keep-out of %s on its %s edge: %.2f %.2f %.2f %.2f" $name $edge \
        [um $x1] [um $y1] [um $x2] [um $y2]]
}

# clock domain of every logic cell
# A register takes the clock at its clock pin. Other cells take the domain
# of the nearest register through nets of 40 pins or fewer.
proc flop_domain {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "flop [$inst getName] sees [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match TIE* [$master getName]] && [$master getName] ni $::fill_cells}]
}

set domain_of {}
set queue {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![[$inst getMaster] isBlock]} {
        dict set domain_of [$inst getName] [flop_domain $inst]
        lappend queue $inst
    }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set domain [dict get $domain_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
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
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    lassign [centre $inst] x y
    set domain [expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}]
    puts $channel [format "%s\t%.3f\t%.3f\t%s" [$inst getName] [um $x] [um $y] $domain]
    incr logic_count
}
close $channel

# free stretches of every row, between placed cells and closed sites
set row_cells {}
set tall {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box dy] == [dbu $row_height]} {
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
        lappend tall [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
foreach blockage $closed {
    set box [$blockage getBBox]
    lappend tall [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set channel [open $spare_dir/free.tsv w]
puts $channel "y\tx1\tx2"
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y1 [$box yMin]
    set row_y2 [$box yMax]
    set spans [expr {[dict exists $row_cells $row_y1] ? [dict get $row_cells $row_y1] : {}}]
    foreach entry $tall {
        lassign $entry x1 x2 y1 y2
        if {$y1 < $row_y2 && $y2 > $row_y1} {
            lappend spans [list $x1 $x2]
        }
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        set x1 [expr {min($x1, [$box xMax])}]
        if {$x1 > $x} {
            puts $channel [format "%.3f\t%.3f\t%.3f" [um [expr {($row_y1 + $row_y2) / 2}]] [um $x] [um $x1]]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < [$box xMax]} {
        puts $channel [format "%.3f\t%.3f\t%.3f" [um [expr {($row_y1 + $row_y2) / 2}]] [um $x] [um [$box xMax]]]
    }
}
close $channel

# clusters
# The plan spreads the clusters, packs each into the free sites around its
# centre, flops and ties first, and adds clusters until every logic cell has
# a whole cluster within reach.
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

lassign $spare_cluster_range first_count last_count
puts [exec python3 flow/spare_plan.py $spare_dir/logic.tsv $spare_dir/free.tsv $spare_dir/mix.tsv \
    $spare_dir/clusters.tsv $spare_dir/places.tsv $spare_plan_reach $spare_centre_reach $spare_min_flops \
    $first_count $last_count \
    $spare_tie_fanout $site_width $row_height]
set clusters {}
set channel [open $spare_dir/clusters.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] index x y domain flops served
    if {$domain ni $spare_domains} {
        error "cluster $index lies among cells of $domain, which has no spare flops"
    }
    dict set clusters $index [list $x $y $domain $flops]
}
close $channel

# spare cells at their planned places
set new_cells {}
set cluster_cells {}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set channel [open $spare_dir/places.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master_name x y
    if {![regexp {^spare_c(\d+)_} $name -> index]} {
        error "$spare_dir/places.tsv: unreadable line $line"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name is in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set new_cells $name $inst
    dict lappend cluster_cells [scan $index %d] $inst
}
close $channel
legalize_only $new_cells
foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
}
spare_say "[dict size $new_cells] spare and tie cells in [dict size $clusters] clusters, for $logic_count logic cells"

# ties
# The inputs of each cell go to the cluster's ties in turn, so that no tie
# net runs from one input of a cell to the next, and every input keeps a
# stub of its own that a metal change can cut.
set tie_nets {}
dict for {index members} $cluster_cells {
    set ties {}
    foreach inst $members {
        if {[[$inst getMaster] getName] eq $spare_tie} {
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            [$inst findITerm L] connect $net
            dict set tie_nets [$net getName] $net
            lappend ties $net
        }
    }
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

# spare flop clocks
# Leaf nets of each domain with the latest late arrival of their 1.1 sinks,
# and the clock gate above each.
proc gate_above {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        if {[is_clock_gate $driver]} {
            return [$driver getName]
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            return none
        }
    }
}

set leaves {}
foreach net $clock_nets {
    if {![is_leaf_net $net]} {
        continue
    }
    set domain ""
    set latest 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_register $inst] || [[$inst getMaster] isBlock]
            || [dict exists $new_cells [$inst getName]]} {
            continue
        }
        set domain [dict get $domain_of [$inst getName]]
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        lappend sinks $inst
    }
    if {[llength $sinks]} {
        dict set leaves [$net getName] [list $domain $latest $sinks [gate_above $net]]
    }
}

set hooked {}
set flop_leaf {}
dict for {index members} $cluster_cells {
    set domain [lindex [dict get $clusters $index] 2]
    foreach inst $members {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            continue
        }
        lassign [centre $inst] x y
        set best ""
        dict for {leaf entry} $leaves {
            lassign $entry leaf_domain latest sinks gate
            if {$leaf_domain ne $domain || [dict exists $hooked $leaf] || $gate ni $spare_leaf_gates} {
                continue
            }
            if {[dict exists $spare_insertion_cap $domain]
                && $latest + $spare_leaf_guard > [dict get $spare_insertion_cap $domain]} {
                continue
            }
            foreach sink $sinks {
                lassign [centre $sink] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $leaf $distance $latest]
                }
            }
        }
        if {$best eq ""} {
            error "no leaf of $domain keeps the cap with [$inst getName] on it"
        }
        lassign $best leaf distance latest
        [$inst findITerm CLK] connect [$block findNet $leaf]
        dict set hooked $leaf [$inst getName]
        set gate [lindex [dict get $leaves $leaf] 3]
        dict set flop_leaf [$inst getName] [list $leaf $domain $latest [um $distance] $gate]
        spare_say [format "%s on %s (%s under %s), %.1f um from its nearest sink, latest 1.1 sink %.1f ps" \
            [$inst getName] $leaf $domain $gate [um $distance] $latest]
    }
}

global_connect
check_supply_pins
check_placement

# routing
# The tie nets are new. The resized buffers' nets are routed again from
# nothing, and a leaf net with a spare flop keeps its wire while the router
# adds the branch.
foreach net [dict values $buffer_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/spare_congestion.rpt
estimate_parasitics -global_routing
stage_report 8_spare_global_route
save_stage 8_spare_global_route

# Every other clock net is held for the route.
set held {}
foreach net [clock_network_nets] {
    if {[dict exists $hooked [$net getName]] || [dict exists $buffer_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    lappend held $net [$net getWireType]
    $net setWireType FIXED
}
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1 {*}[tool_options detailed_route]
foreach {net type} $held {
    $net setWireType $type
}
tool_step after_detailed_route
tool_step after_eco_route
drt::check_drc -output_file $build_dir/reports/spare_route_drc.rpt
set channel [open $build_dir/reports/spare_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
spare_say "routed with [expr {[llength $held] / 2}] clock nets held: $violations violations"
if {$violations} {
    error "the ECO route leaves $violations violations"
}

# clock wiring after the route
set moved_wires {}
set kept 0
foreach net [clock_network_nets] {
    set name [$net getName]
    if {[dict exists $hooked $name] || [dict exists $buffer_nets $name] || ![dict exists $clock_wires $name]} {
        continue
    }
    if {[wire_signature $net] ne [dict get $clock_wires $name]} {
        lappend moved_wires $name
    } else {
        incr kept
    }
}
spare_say "clock nets: $kept kept as in 1.1, [llength $moved_wires] moved, [dict size $hooked] leaf nets with a spare flop,\
    [dict size $buffer_nets] nets of resized buffers routed again"
if {[llength $moved_wires]} {
    error "the route moved clock wiring that the ECO did not touch: [lrange $moved_wires 0 9]"
}

# spare map and size of the change
set channel [open $build_dir/reports/spare_map.txt w]
puts $channel "cluster\tcell\tmaster\tx_um\ty_um\tdomain\tclock_leaf\tclock_gate"
dict for {index members} $cluster_cells {
    set domain [lindex [dict get $clusters $index] 2]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set leaf -
        set gate -
        if {[dict exists $flop_leaf [$inst getName]]} {
            set leaf [lindex [dict get $flop_leaf [$inst getName]] 0]
            set gate [lindex [dict get $flop_leaf [$inst getName]] 4]
        }
        puts $channel [format "%d\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $index [$inst getName] [[$inst getMaster] getName] \
            [um $x] [um $y] $domain $leaf $gate]
    }
}
close $channel

set touched [expr {[dict size $tie_nets] + [dict size $hooked] + [dict size $buffer_nets]}]
spare_say "[dict size $new_cells] cells added, [dict size $resized] resized, [dict size $moved] moved, $touched nets routed"
set channel [open $build_dir/reports/spare_changes.txt w]
dict for {name inst} $new_cells {
    puts $channel "added\t$name\t[[$inst getMaster] getName]"
}
dict for {name sizes} $resized {
    puts $channel "resized\t$name\t[join $sizes { to }]"
}
dict for {name places} $moved {
    puts $channel "moved\t$name\t[join [lmap value $places { format %.3f [um $value] }] { }]"
}
foreach name [lsort [dict keys $hooked]] {
    puts $channel "leaf\t$name\t[dict get $hooked $name]"
}
foreach name [lsort [dict keys $buffer_nets]] {
    puts $channel "rerouted\t$name"
}
close $channel

# 1.1 sinks for the comparison with 1.1: those sharing a leaf with a spare
# flop, and the SRAM pins of the resized buffers
set channel [open $build_dir/reports/spare_leaf_sinks.txt w]
foreach name [lsort [dict keys $hooked]] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $new_cells [$inst getName]]} {
            puts $channel "leaf\t[string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]"
        }
    }
}
dict for {name sram_pins} $macro_buffers {
    if {[dict exists $resized $name]} {
        foreach pin $sram_pins {
            puts $channel "sram\t$pin"
        }
    }
}
close $channel

save_stage 8_spare_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report 8_spare_route

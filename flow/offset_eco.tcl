# Release 1.1 ECO on the 1.0 routed layout: the frequency offset patch,
# through placement, scan, clock hook-up, repair and routing

source flow/polar_tx_eco.cfg.tcl
set stage_input $eco_start
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/tool_options.tcl
source flow/report.tcl
source flow/clock_nets.tcl
set db [ord::get_db]

# The tool layer may name steps of its own for this stage.
if {[info exists ::env(FLOW_ECO_TOOL_OPTIONS)] && $::env(FLOW_ECO_TOOL_OPTIONS) ne ""} {
    source $::env(FLOW_ECO_TOOL_OPTIONS)
}

proc eco_say {text} {
    puts "eco: $text"
}

# clock wiring before the change
# Each clock net's wire is kept as a list of its codes and points, so that
# after routing every net the ECO did not touch can be compared with 1.0.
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
    dict set old_cells [$inst getName] 1
}

# Fill and decap cells leave, and are put back once the new cells have
# their places.
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
eco_say "$fill_count fill cells taken out"
global_route -start_incremental

# patch
set new_cells {}
set touched_nets {}
set removed_cells {}
set tie_count 0

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

# Names keep their brackets escaped, as those that the netlist reader made.
proc new_cell {name master_name} {
    set name [string map {[ \\[ ] \\]} $name]
    if {[$::block findInst $name] ne "NULL"} {
        error "cell $name is in the layout already"
    }
    set inst [odb::dbInst_create $::block [eco_master $master_name] $name]
    dict set ::new_cells $name $inst
    return $inst
}

# Finds or makes the net that a patch line names. A port is taken behind
# its input buffer, so that each port keeps its single buffer.
proc patch_net {spec} {
    if {![regexp {^(\w+):(.*)$} $spec - kind value]} {
        error "patch: unreadable net $spec"
    }
    switch $kind {
        new {
            set net [$::block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $value]
            }
            return $net
        }
        pin {
            set split [string last / $value]
            set inst [$::block findInst [string range $value 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "patch: no cell [string range $value 0 [expr {$split - 1}]] in the 1.0 layout"
            }
            set net [[$inst findITerm [string range $value [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "patch: $value drives no net in the 1.0 layout"
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $value] getNet]
            set readers [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }]
            if {[llength $readers] == 1} {
                set buffer [[lindex $readers 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [output_net $buffer]
                }
            }
            return $net
        }
        tie {
            incr ::tie_count
            set master [expr {$value ? $::eco_tie_high : $::eco_tie_low}]
            set tie [new_cell eco11_tie$::tie_count $master]
            set net [odb::dbNet_create $::block eco11_tie${::tie_count}_net]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "patch: unknown net kind $kind"
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
    return $old
}

# scan twins of the new registers
set twins {}
foreach {flop scan} $eco_scan_pairs {
    foreach tag $flavour_tags {
        dict set twins ${flop}_ASAP7_75t_$tag ${scan}_ASAP7_75t_$tag
    }
}

set new_registers {}
set register_siblings {}
set reconnected {}
set channel [open $build_dir/$eco_patch_file]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set words [lrange $line 0 end]
    switch [lindex $words 0] {
        register {
            lassign $words - name master siblings
            if {![dict exists $twins $master]} {
                error "patch: register $name of $master has no scan twin"
            }
            set inst [new_cell $name [dict get $twins $master]]
            set name [$inst getName]
            dict set new_registers $name $inst
            dict set register_siblings $name $siblings
        }
        cell {
            lassign $words - name master
            new_cell $name $master
        }
        connect {
            lassign $words - name pin spec
            connect_pin [$block findInst $name] $pin [patch_net $spec]
        }
        reconnect {
            lassign $words - name pin spec
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch: no endpoint $name in the 1.0 layout"
            }
            lappend reconnected [connect_pin $inst $pin [patch_net $spec]]
        }
        default {
            error "patch: unreadable line $line"
        }
    }
}
close $channel

# dead logic
# A net that lost its last reader takes its driver with it, and so on back,
# up to registers, macros and ports.
set queue [lmap net $reconnected { expr {$net eq "NULL" ? [continue] : [$net getName]} }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {$readers || $driver eq "NULL" || [is_register $driver] || [is_clock_gate $driver]
        || [[$driver getMaster] isBlock]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set live 1
                }
            }
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    dict set removed_cells [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
eco_say "[dict size $new_cells] cells added by the patch ([dict size $new_registers] registers),\
    [llength $reconnected] endpoints reconnected, [dict size $removed_cells] dead cells removed"

# placement
# Each new cell starts at the mean place of the placed cells on its nets,
# and new cells count once they have a place of their own. Wide nets such as
# scan_en say nothing about a place and are passed over.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
            continue
        }
        foreach other $pins {
            set cell [$other getInst]
            if {$cell ne $inst} {
                lappend found $cell
            }
        }
    }
    return $found
}

proc place_rounds {fixed} {
    for {set round 0} {$round < $::eco_place_rounds} {incr round} {
        dict for {name inst} $::new_cells {
            if {[dict exists $fixed $name]} {
                continue
            }
            set xs {}
            set ys {}
            foreach other [neighbours $inst] {
                set other_name [$other getName]
                if {[dict exists $::new_cells $other_name]} {
                    if {[dict exists $::places $other_name]} {
                        lassign [dict get $::places $other_name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } else {
                    lassign [$other getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set ::places $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
            }
        }
    }
}
set places {}
place_rounds {}

# leaf of each new register
# A new register hangs on the leaf net of a sibling, a 1.0 register on the
# same clock in the synthesized netlist: the sibling nearest to the place
# its logic gives it, on a leaf that has room for one more new sink. It then
# starts at that sibling's place, so that its clock wire stays short, and
# the new logic is placed again around it.
set hooked_leaves {}
set register_sibling {}
set fixed {}
dict for {name inst} $new_registers {
    if {![dict exists $places $name]} {
        error "new register $name has no placed neighbour"
    }
    lassign [dict get $places $name] x y
    set siblings {}
    foreach sibling_name [dict get $register_siblings $name] {
        set sibling [$block findInst $sibling_name]
        if {$sibling ne "NULL"} {
            lassign [$sibling getLocation] sibling_x sibling_y
            lappend siblings [list $sibling [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]]
        }
    }
    set chosen NULL
    foreach entry [lsort -integer -index 1 $siblings] {
        set leaf [[[lindex $entry 0] findITerm CLK] getNet]
        set leaf_name [$leaf getName]
        set room [expr {max(1, int([llength [$leaf getITerms]] * $eco_leaf_growth))}]
        if {![dict exists $hooked_leaves $leaf_name] || [dict get $hooked_leaves $leaf_name] < $room} {
            set chosen [lindex $entry 0]
            break
        }
    }
    if {$chosen eq "NULL"} {
        error "new register $name has no sibling in the 1.0 layout on a leaf with room"
    }
    dict incr hooked_leaves $leaf_name
    dict set register_sibling $name $chosen
    dict set places $name [$chosen getLocation]
    dict set fixed $name 1
}
place_rounds $fixed

dict for {name inst} $new_cells {
    if {![dict exists $places $name]} {
        error "new cell $name has no placed neighbour"
    }
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
}

# Clock wiring keeps its place, so the rows under every clock wire on M2,
# the lowest routing layer and the one that flops, adders and XOR cells
# have pins on, are closed to new cells while they are legalized.
set clock_blockages {}
foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M2" in $layers} {
            lappend clock_blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Only new cells may move, so every 1.0 cell is locked around legalization.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# clock and scan enable
# Each new register takes the leaf net and the scan enable net of its
# sibling.
dict for {name inst} $new_registers {
    set sibling [dict get $register_sibling $name]
    set leaf [[$sibling findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set enable [[$sibling findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
}
eco_say "[dict size $new_registers] registers on [dict size $hooked_leaves] leaf nets of the 1.0 tree"

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# scan chains
# The chains are read from scan_in, through any buffers between a flop's QN
# and the next SI. Each new flop joins the shortest chain of its clock
# domain, and each chain takes its new flops in one run, after the old flop
# nearest to them.
proc scan_readers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

set chains {}
set chain_of {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set readers [scan_readers $net]
        if {[llength $readers] == 0} {
            break
        }
        if {[llength $readers] > 1} {
            error "scan chain $chain forks after [llength $members] flops"
        }
        set flop [[lindex $readers 0] getInst]
        lappend members $flop
        dict set chain_of [$flop getName] $chain
        set net [[$flop findITerm QN] getNet]
    }
    dict set chains $chain $members
}

# The clock of a flop in the functional mode, as the timer sees it.
proc flop_domain {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "flop [$inst getName] sees [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

set chain_length {}
set chain_domain {}
dict for {chain members} $chains {
    dict set chain_length $chain [llength $members]
    dict set chain_domain $chain [flop_domain [lindex $members 0]]
}
set joining {}
foreach name [lsort -dictionary [dict keys $new_registers]] {
    set domain [flop_domain [dict get $register_sibling $name]]
    set candidates {}
    dict for {chain chain_clock} $chain_domain {
        if {$chain_clock eq $domain} {
            lappend candidates $chain
        }
    }
    if {![llength $candidates]} {
        error "no scan chain of $domain for $name"
    }
    set best [lindex $candidates 0]
    foreach chain $candidates {
        if {[dict get $chain_length $chain] < [dict get $chain_length $best]} {
            set best $chain
        }
    }
    dict incr chain_length $best
    dict lappend joining $best [dict get $new_registers $name]
}

dict for {chain flops} $joining {
    set members [dict get $chains $chain]

    # new flops in a path from the west
    set flops [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
    set flops [lmap entry $flops { lindex $entry 0 }]

    # the old flop nearest to the first new one, not the chain's last
    set after [lindex $members 0]
    foreach member [lrange $members 0 end-1] {
        if {[distance $member [lindex $flops 0]] < [distance $after [lindex $flops 0]]} {
            set after $member
        }
    }
    set next [lindex $members [expr {[lsearch -exact $members $after] + 1}]]
    set into [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    touch $into
    foreach flop $flops {
        [$flop findITerm SI] connect $into
        set into [[$flop findITerm QN] getNet]
        if {$into eq "NULL"} {
            set into [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $into
        }
        touch $into
    }
    set pad [new_cell eco11_scan_pad$chain $eco_hold_buffer]
    [$pad findITerm A] connect $into
    set into [odb::dbNet_create $block eco11_scan_pad${chain}_net]
    [$pad findITerm Y] connect $into
    [$next findITerm SI] connect $into
    touch $into
    $pad setLocation {*}[$next getLocation]
    $pad setPlacementStatus PLACED
    eco_say "scan chain $chain: [llength $flops] new flops after [$after getName], [llength $members] flops before,\
        [expr {[llength $members] + [llength $flops]}] now"
}
set longest 0
dict for {chain length} $chain_length {
    set longest [expr {max($longest, $length)}]
}
eco_say "longest scan chain [expr {$longest}] flops"

global_connect
check_supply_pins

# repair of the new logic
# 1.0 cells and every net that the patch did not touch are held, so repair
# works only on the new cells and the nets the patch made or changed, and
# the clock tree keeps its cells and wires.
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        dict set new_cells [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}
legalize_new_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach blockage $clock_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement

# routing
# Every signal net whose pins changed is routed again from nothing. A clock
# leaf net with new sinks keeps its wire, and the router adds the branches.
foreach net [dict values $touched_nets] {
    if {[$block findNet [$net getName]] eq "NULL" || [dict exists $hooked_leaves [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
stage_report 8_eco_global_route
save_stage 8_eco_global_route

# The router moves wires that are in its way, clock trunks among them, so
# every clock net without new sinks is marked fixed for the route. It keeps
# its non-default rule, so new wires keep the clock spacing.
set held {}
foreach net [clock_network_nets] {
    if {[dict exists $hooked_leaves [$net getName]] || [$net getWire] eq "NULL"} {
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
drt::check_drc -output_file $build_dir/reports/eco_route_drc.rpt
set channel [open $build_dir/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
eco_say "routed with [expr {[llength $held] / 2}] clock nets held: $violations violations"
if {$violations} {
    error "the ECO route leaves $violations violations"
}

# clock wiring after the route
set moved {}
set kept 0
foreach net [clock_network_nets] {
    set name [$net getName]
    if {[dict exists $hooked_leaves $name] || ![dict exists $clock_wires $name]} {
        continue
    }
    if {[wire_signature $net] ne [dict get $clock_wires $name]} {
        lappend moved $name
    } else {
        incr kept
    }
}
eco_say "clock nets: $kept kept as in 1.0, [llength $moved] moved, [dict size $hooked_leaves] leaf nets with new sinks"
if {[llength $moved]} {
    error "the route moved clock wiring that the ECO did not touch: [lrange $moved 0 9]"
}

# size of the change
eco_say "[dict size $new_cells] cells added, [dict size $removed_cells] removed, [dict size $touched_nets] nets rerouted"
set channel [open $build_dir/reports/eco_changes.txt w]
dict for {name master} $removed_cells {
    puts $channel "removed\t$name\t$master"
}
dict for {name inst} $new_cells {
    puts $channel "added\t$name\t[[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $hooked_leaves]] {
    puts $channel "leaf\t$name"
}
close $channel

# 1.0 sinks that share a leaf with new ones, for the comparison with 1.0
set channel [open $build_dir/reports/eco_leaf_sinks.txt w]
foreach name [lsort [dict keys $hooked_leaves]] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $old_cells [$inst getName]]} {
            puts $channel [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
close $channel

save_stage 8_eco_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report 8_eco_route

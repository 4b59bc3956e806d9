# Clock tree, balancing of the exchanging groups, repair at both corners and
# modes

set stage_input 4_place.odb
source flow/setup.tcl
source flow/scenes.tcl
source flow/tool_options.tcl
source flow/clock_nets.tcl
source flow/report.tcl

# port buffer of the shift clock
# Port buffering leaves ports under case analysis alone, and scan_clk is held
# in function. clk_tx and aclk get the root buffer of their trees at the port.
set port_buffer [insert_buffer -net [[[$block findBTerm scan_clk] getNet] getName] \
    -buffer_cell $clock_port_buffer -buffer_name scan_clk_port_buffer -net_name scan_clk_port]

# SRAM clock gates
# With gate sizes named in macro_clock_gates, a clock gate that drives one
# clock pin of such a macro and nothing else is that pin's own gate. The gate,
# not the pin, is taken off its clock before the tree, and fed from the tree
# after it. None is named for 1.x and 2.0.
set gated_macro_pins {}
set macro_gates {}
if {[llength $macro_clock_gates]} {
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || ![dict exists $macro_clock_gates $master_name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
                continue
            }
            set gate [net_driver $net]
            if {$gate eq "NULL" || ![is_clock_gate $gate] || [llength [$net getITerms]] != 2} {
                continue
            }
            set gate_clock [$gate findITerm CLK]
            lappend macro_gates $gate $iterm [[$gate_clock getNet] getName]
            dict set gated_macro_pins [$inst getName]/[[$iterm getMTerm] getName] 1
            $gate_clock disconnect
        }
    }
    puts "macro clock gates: [expr {[llength $macro_gates] / 3}] taken off their clocks"
}

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of their registers, so they are taken off before the tree and hung on
# the register tree after it. A pin behind a gate of its own stays on it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[dict exists $gated_macro_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none {*}[tool_options clock_tree_synthesis]
set_dont_touch $port_buffer

# macros on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# above the nearest leaf buffer of its clock, so it sits at the depth of its
# registers without a long leaf wire.
set macro_nets {}
foreach {iterm net_name} $macro_clocks {
    dict lappend macro_nets [[$iterm getInst] getName] $iterm $net_name
}
set leaves {}
dict for {macro entries} $macro_nets {
    set net_name [lindex $entries 1]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaf_nets_below [$block findNet $net_name]]
    }
}
dict for {macro entries} $macro_nets {
    lassign $entries first net_name
    lassign [$first getAvgXY] found pin_x pin_y
    set nearest NULL
    set best 1e18
    foreach leaf [dict get $leaves $net_name] {
        lassign [[net_driver $leaf] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [net_driver $leaf]
        }
    }
    set feed NULL
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }
    set name [string map {. _} $macro]_clock
    set master [$nearest getMaster]
    set macro_master [[[$block findInst $macro] getMaster] getName]
    if {[dict exists $macro_clock_buffers $macro_master]} {
        set master [[ord::get_db] findMaster [dict get $macro_clock_buffers $macro_master]]
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach {iterm net_name} $entries {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "macro clock: $macro from [$feed getName], beside [$nearest getName]"

    # A clock gate that drives macro buffers itself may need a larger size
    # for their load and wire, which the tree builder never saw.
    set feed_driver [net_driver $feed]
    if {$macro_feed_gate ne "" && $feed_driver ne "NULL" && [is_clock_gate $feed_driver]
            && [[$feed_driver getMaster] getName] ne $macro_feed_gate} {
        puts "macro clock: [$feed_driver getName] from [[$feed_driver getMaster] getName] to $macro_feed_gate"
        $feed_driver swapMaster [[ord::get_db] findMaster $macro_feed_gate]
        set_dont_touch [$feed_driver getName]
    }
}

# SRAM clock gates on the register tree
# Each gate takes the place of its pin's buffer: fed from the net above the
# nearest leaf buffer of its clock, beside the pin, at the size named for the
# macro's master, kept from repair and fixed once legalized.
foreach {gate iterm net_name} $macro_gates {
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaf_nets_below [$block findNet $net_name]]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest NULL
    set best 1e18
    foreach leaf [dict get $leaves $net_name] {
        lassign [[net_driver $leaf] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [net_driver $leaf]
        }
    }
    if {$nearest eq "NULL"} {
        error "macro clock gate [$gate getName]: no leaf buffer below $net_name"
    }
    set feed NULL
    foreach leaf_iterm [$nearest getITerms] {
        if {[$leaf_iterm isInputSignal]} {
            set feed [$leaf_iterm getNet]
        }
    }
    set macro [$iterm getInst]
    set cell [dict get $macro_clock_gates [[$macro getMaster] getName]]
    $gate swapMaster [[ord::get_db] findMaster $cell]
    [$gate findITerm CLK] connect $feed
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set_dont_touch [$gate getName]
    set_dont_touch [[[$gate findITerm GCLK] getNet] getName]
    puts "macro clock gate: [$macro getName]/[[$iterm getMTerm] getName] by [$gate getName] ($cell)\
        from [$feed getName], beside [$nearest getName]"
}
detailed_placement
foreach {gate iterm net_name} $macro_gates {
    $gate setPlacementStatus FIRM
}

# trunk rule
# Trunks run on M5 and above at twice the spacing. The width stays, because
# wider M5 to M7 needs cuts as wide as the metal, which the kit lacks. Leaf
# nets keep the default rule, since they drop to the register pins on M1.
create_ndr -name clock_trunk -spacing "$clock_rule_layers *2"
set trunks 0
foreach net [clock_network_nets] {
    if {![is_leaf_net $net] && [llength [$net getBTerms]] == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunk rule on $trunks nets"

# port budgets follow the tree
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
source flow/balance.tcl

# repair at both corners and modes
# scan_en is held by case analysis in both modes, so its net is buffered only
# when asked for.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 5_cts
estimate_parasitics -placement
stage_report 5_cts

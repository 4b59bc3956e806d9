# A fix in metal on a routed layout: spare cells connected in metal and vias
# alone, with every other wire held. Release 1.3 on the 1.2 layout by
# default, another release by its settings.

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/polar_tx_metal.cfg.tcl
}
set stage_input $metal_start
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

file mkdir $build_dir/reports

proc metal_say {text} {
    puts "metal: $text"
}

foreach mode [dict keys $mode_constraints] {
    read_sdc -mode $mode $transition_constraints
}
set_mode func

# wiring and cells before the change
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

set wires_before {}
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the patch
# Every net that loses a pin, or changes its driver, is routed again from
# nothing. A net that only gains pins keeps its wire, and the router adds
# the branches.
global_route -start_incremental

set lost {}
set gained {}
set created {}
set spares_used {}
set channel [open $metal_patch]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "$metal_patch:$line_number: expected instance, pin and net"
    }
    lassign $fields inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$metal_patch:$line_number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$metal_patch:$line_number: $inst_name has no pin $pin_name"
    }
    if {[string match spare_c* $inst_name]} {
        dict set spares_used $inst_name [[$inst getMaster] getName]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set created $net_name 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "$metal_patch:$line_number: $inst_name/$pin_name is already on $net_name"
        }
        dict set lost [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    if {[$iterm isOutputSignal]} {
        dict set lost $net_name $net
    } else {
        dict set gained $net_name $net
    }
}
close $channel

set touched [lsort -unique [concat [dict keys $lost] [dict keys $gained] [dict keys $created]]]
foreach name [dict keys $lost] {
    set net [dict get $lost $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
metal_say "[dict size $spares_used] spares used, [llength $touched] nets of the patch:\
    [dict size $created] new, [dict size $lost] routed again, [expr {[llength $touched] - [dict size $lost]}] with branches added"

global_route -end_incremental -congestion_report_file $build_dir/reports/metal_congestion.rpt

# Every net outside the patch is held through the route.
set held {}
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    lappend held $net [$net getWireType]
    $net setWireType FIXED
}
detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer \
    -verbose 1 {*}[tool_options detailed_route]
foreach {net type} $held {
    $net setWireType $type
}
tool_step after_detailed_route
tool_step after_eco_route
drt::check_drc -output_file $build_dir/reports/metal_route_drc.rpt
set channel [open $build_dir/reports/metal_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
metal_say "routed with [expr {[llength $held] / 2}] nets held: $violations violations"
if {$violations} {
    error "the fix's route leaves $violations violations"
}

# what changed
# No cell may move or change, no wire outside the patch may change, and the
# patch's wires stay off M1.
set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        lappend cell_changes $name
    }
}
if {[llength $cell_changes] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "cells changed: [lrange $cell_changes 0 9]"
}

set moved {}
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    if {[wire_signature $net] eq $before} {
        continue
    }
    if {$name in $touched} {
        lappend rerouted $name
    } else {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "the route moved [llength $moved] nets outside the patch: [lrange $moved 0 9]"
}

set m1_wires {}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "$name has no wire after the route"
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
            lappend m1_wires $name
            break
        }
    }
}
if {[llength $m1_wires]} {
    error "the route put M1 wire on [join $m1_wires {, }]"
}

set antenna_violations [check_antennas]
metal_say "antenna violations: $antenna_violations"
if {$antenna_violations} {
    error "the fix's route breaks the antenna rule on $antenna_violations nets"
}

# records
set clock_names {}
foreach net [clock_network_nets] {
    lappend clock_names [$net getName]
}
set channel [open $build_dir/reports/metal_changes.txt w]
dict for {name master} $spares_used {
    lassign [$block findInst $name] inst
    puts $channel "spare\t$name\t$master"
}
foreach name $touched {
    set kind [expr {[dict exists $created $name] ? "new" : ([dict exists $lost $name] ? "routed again" : "branches added")}]
    set clock [expr {$name in $clock_names ? "\tclock" : ""}]
    puts $channel "net\t$name\t$kind$clock"
}
close $channel
metal_say "cells added 0, removed 0, resized 0, moved 0; nets rerouted [llength $rerouted] of [llength $touched] in the patch,\
    other nets moved 0"

write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/8_metal_route.v
save_stage 8_metal_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report 8_metal_route

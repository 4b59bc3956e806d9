# Metal inside the spacing of the clock nets' non-default rule

proc fail {message} {
    puts stderr "Error: clock spacing: $message"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        fail "$variable names $path, which cannot be read"
    }
    return $path
}

# inputs
set db_file [input_file SPACING_DB]
set fix_file [input_file SPACING_FIX_NETS]
if {![info exists ::env(SPACING_OUT)] || $::env(SPACING_OUT) eq ""} {
    fail "SPACING_OUT is not set"
}
set out_file $::env(SPACING_OUT)
set spef_file ""
if {[info exists ::env(SPACING_SPEF)] && $::env(SPACING_SPEF) ne ""} {
    set spef_file [input_file SPACING_SPEF]
}

# A DEF needs its LEF files, which OpenROAD reads in the order given.
if {[file extension $db_file] eq ".def"} {
    if {![info exists ::env(SPACING_LEF)] || $::env(SPACING_LEF) eq ""} {
        fail "SPACING_LEF must list the LEF files for a DEF"
    }
    foreach lef $::env(SPACING_LEF) {
        if {![file readable $lef]} {
            fail "SPACING_LEF names $lef, which cannot be read"
        }
        read_lef $lef
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# nets of the fix
# Takes either the fix's change list (lines "net NAME ...") or one name a line.
set fix_nets {}
set channel [open $fix_file]
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line] \t]
    if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
        continue
    }
    if {[lindex $fields 0] eq "net" && [llength $fields] >= 2} {
        dict set fix_nets [lindex $fields 1] 1
    } elseif {[llength $fields] == 1} {
        dict set fix_nets [lindex $fields 0] 1
    }
}
close $channel
if {[dict size $fix_nets] == 0} {
    fail "$fix_file lists no nets"
}

# rule spacing by net and layer
# A layer rule with spacing 0 keeps the layer's own spacing, which the kit's
# rules already check.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers $layer
    }
}
set rule_spacing {}
set rule_layers {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach layer $routing_layers {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set spacing [$layer_rule getSpacing]
        if {$spacing > [$layer getSpacing]} {
            dict set rule_spacing [$net getName] [$layer getName] $spacing
            dict set rule_layers [$layer getName] 1
        }
    }
}
if {[dict size $rule_spacing] == 0} {
    fail "no net carries a non-default rule with a wider spacing"
}
puts "clock spacing: [dict size $rule_spacing] nets with a rule spacing on [join [dict keys $rule_layers] {, }]"

# metal boxes of a via, relative to its lower left corner
array set via_cache {}
proc via_boxes {via} {
    set key [$via getName]
    if {![info exists ::via_cache($key)]} {
        set outline [$via getBBox]
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $::rule_layers [$layer getName]]} {
                lappend boxes [list [$layer getName] \
                    [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
                    [expr {[$box xMax] - [$outline xMin]}] [expr {[$box yMax] - [$outline yMin]}]]
            }
        }
        set ::via_cache($key) $boxes
    }
    return $::via_cache($key)
}

# layers by database id, as the wire's opcodes name them
set layer_ids {}
foreach layer [[ord::get_db_tech] getLayers] {
    dict set layer_ids [$layer getId] [$layer getName]
}

# The path iterator leaves out the route's patches, so they are read from the
# wire's opcodes: a path (0) with its layer id, then x (4) and y (5), then
# a patch (14) whose four operands are offsets from that point. A patch that
# follows a junction or a via would need the full decoder and stops the run.
proc patch_shapes {wire with_rules} {
    set shapes {}
    set layer ""
    set ruled 0
    set x 0
    set y 0
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        set op [expr {[$wire getOpcode $index] & 0x1f}]
        switch -- $op {
            0 {
                set layer [dict get $::layer_ids [$wire getData $index]]
                set ruled [expr {$index + 1 < $length && ([$wire getOpcode [expr {$index + 1}]] & 0x1f) == 3}]
            }
            1 - 2 - 7 - 8 - 13 {
                set layer ""
            }
            4 {
                set x [$wire getData $index]
            }
            5 {
                set y [$wire getData $index]
            }
            14 {
                if {$layer eq ""} {
                    fail "a patch of [[$wire getNet] getName] follows a junction or a via"
                }
                set offsets {}
                for {set k 0} {$k < 4} {incr k} {
                    lappend offsets [$wire getData [expr {$index + $k}]]
                }
                lassign $offsets dx0 dy0 dx1 dy1
                if {[dict exists $::rule_layers $layer]} {
                    set kind [expr {$with_rules ? ($ruled ? "rule" : "taper") : "patch"}]
                    lappend shapes [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                        [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] $kind]
                }
                incr index 3
            }
        }
    }
    return $shapes
}

# Shapes of a net on the rule layers: {layer x0 y0 x1 y1 kind}
# Paths written without a rule (TAPER in DEF, and the route's patches) keep
# the default spacing, so a clock net's shapes carry their path's rule.
proc net_shapes {net with_rules} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            set rule [odb::dbWirePath_rule_get $path]
            set ruled [expr {$rule ne "NULL" && $rule ne ""}]
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {$with_rules} {
                    set kind [expr {$ruled ? "rule" : "taper"}]
                } elseif {[$shape isVia]} {
                    set kind via
                } else {
                    set kind wire
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set x [$shape xMin]
                    set y [$shape yMin]
                    foreach box [via_boxes $via] {
                        lassign $box layer x0 y0 x1 y1
                        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $kind]
                    }
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {[dict exists $::rule_layers $layer]} {
                    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $kind]
                }
            }
        }
        lappend shapes {*}[patch_shapes $wire $with_rules]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach part [via_boxes $via] {
                    lassign $part layer x0 y0 x1 y1
                    lappend shapes [list $layer [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] special]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[dict exists $::rule_layers $layer]} {
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] special]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [dict exists $::rule_layers [$layer getName]]} {
                    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
                }
            }
        }
    }
    return $shapes
}

# Cell pins and obstructions on the rule layers would be neighbours too.
# The libraries have none there, and that is checked rather than assumed.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set geometries [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend geometries {*}[$mpin getGeometry]
        }
    }
    foreach box $geometries {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $rule_layers [$layer getName]]} {
            fail "cell $name has pins or obstructions on [$layer getName], which this script does not read"
        }
    }
}

# neighbour shapes in a grid of buckets
set bucket 2000
set neighbour_shapes {}
array set grid {}
foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [net_shapes $net 0] {
        lassign $shape layer x0 y0 x1 y1
        set id [llength $neighbour_shapes]
        lappend neighbour_shapes [list $name {*}$shape]
        for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
            for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
                lappend grid($layer,$i,$j) $id
            }
        }
    }
}
puts "clock spacing: [llength $neighbour_shapes] shapes on the rule layers"

# pairs of shapes closer than the rule
# The gap is taken edge to edge, and corner to corner where the shapes do
# not overlap in either direction. Taper paths and patches of a clock net
# keep the default rule, so their pairs are only counted.
set pairs {}
set taper_pairs 0
dict for {clock layers} $rule_spacing {
    set clock_net [$block findNet $clock]
    foreach shape [net_shapes $clock_net 1] {
        lassign $shape layer ax0 ay0 ax1 ay1 kind
        if {![dict exists $layers $layer]} {
            continue
        }
        set spacing [dict get $layers $layer]
        set seen {}
        for {set i [expr {($ax0 - $spacing) / $bucket}]} {$i <= ($ax1 + $spacing) / $bucket} {incr i} {
            for {set j [expr {($ay0 - $spacing) / $bucket}]} {$j <= ($ay1 + $spacing) / $bucket} {incr j} {
                if {![info exists grid($layer,$i,$j)]} {
                    continue
                }
                foreach id $grid($layer,$i,$j) {
                    if {[dict exists $seen $id]} {
                        continue
                    }
                    dict set seen $id 1
                    lassign [lindex $neighbour_shapes $id] other - bx0 by0 bx1 by1 other_kind
                    if {$other eq $clock} {
                        continue
                    }
                    # Two ruled nets would be found from both sides, so the
                    # pair is kept under the first name only.
                    if {[dict exists $rule_spacing $other $layer] && [string compare $other $clock] < 0} {
                        continue
                    }
                    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
                    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
                    set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
                    if {$gap >= $spacing} {
                        continue
                    }
                    if {$kind eq "taper"} {
                        incr taper_pairs
                        continue
                    }
                    set box [list [expr {max($bx0, $ax0 - $spacing)}] [expr {max($by0, $ay0 - $spacing)}] \
                        [expr {min($bx1, $ax1 + $spacing)}] [expr {min($by1, $ay1 + $spacing)}]]
                    if {$dx > 0 && $dy == 0} {
                        set run [list y [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
                    } elseif {$dy > 0 && $dx == 0} {
                        set run [list x [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
                    } else {
                        set run {}
                    }
                    lappend pairs [list $clock $other $layer $box $gap $spacing $run $other_kind]
                }
            }
        }
    }
}

# places
# Pairs of one clock net, neighbour and layer whose boxes touch are one place.
set groups {}
foreach pair $pairs {
    dict lappend groups [join [lrange $pair 0 2] \t] $pair
}
set places {}
dict for {key members} $groups {
    set clusters [lmap pair $members {list [lindex $pair 3] [list $pair]}]
    set merged 1
    while {$merged} {
        set merged 0
        for {set i 0} {$i < [llength $clusters] && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
                lassign [lindex $clusters $i 0] ax0 ay0 ax1 ay1
                lassign [lindex $clusters $j 0] bx0 by0 bx1 by1
                if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                    set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                        [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set joined [concat [lindex $clusters $i 1] [lindex $clusters $j 1]]
                    set clusters [lreplace [lreplace $clusters $j $j] $i $i [list $box $joined]]
                    set merged 1
                    break
                }
            }
        }
    }
    foreach cluster $clusters {
        lappend places [list {*}[split $key \t] {*}$cluster]
    }
}

# Parallel run of a place: the union of its pairs' common spans, in the
# direction that gives the longer run.
proc run_length {members} {
    set best 0
    foreach axis {x y} {
        set spans {}
        foreach pair $members {
            set run [lindex $pair 6]
            if {[lindex $run 0] eq $axis && [lindex $run 2] > [lindex $run 1]} {
                lappend spans [lrange $run 1 2]
            }
        }
        set total 0
        set reach -inf
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$high <= $reach} {
                continue
            }
            set total [expr {$total + $high - max($low, $reach)}]
            set reach $high
        }
        set best [expr {max($best, $total)}]
    }
    return $best
}

# coupling from the parasitics
# Names are compared without escapes, because the SPEF escapes every
# special character and a database read from DEF keeps the brackets escaped.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc find_cell {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc pair_coupling {clock other} {
    set clock [plain $clock]
    set other [plain $other]
    if {[dict exists $::coupling $clock $other]} {
        return [dict get $::coupling $clock $other]
    }
    return ""
}

set coupling {}
set total_cap {}
if {$spef_file ne ""} {
    set wanted {}
    foreach place $places {
        dict set wanted [plain [lindex $place 0]] 1
    }
    set name_map {}
    set far_nodes {}
    set scale 1.0
    set cc_count 0
    set current ""
    set section ""
    set channel [open $spef_file]
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        set first [lindex $fields 0]
        switch -glob -- $first {
            *C_UNIT {
                lassign $fields - value unit
                set scale [expr {$value * [dict get {PF 1e3 FF 1.0 NF 1e6} [string toupper $unit]]}]
            }
            *D_NET {
                set current [lindex $fields 1]
                if {[dict exists $name_map $current]} {
                    set current [dict get $name_map $current]
                }
                set current [plain $current]
                set section ""
                if {[dict exists $wanted $current]} {
                    dict set total_cap $current [expr {[lindex $fields 2] * $scale}]
                }
            }
            *NAME_MAP {
                set section map
            }
            *CAP {
                set section cap
            }
            *RES -
            *CONN -
            *END -
            *PORTS {
                set section ""
            }
            default {
                if {$section eq "map" && [string match {\**} $first]} {
                    dict set name_map $first [plain [lindex $fields 1]]
                } elseif {$section eq "cap" && [llength $fields] == 4} {
                    incr cc_count
                    if {[dict exists $wanted $current]} {
                        lassign $fields - - node value
                        dict lappend far_nodes $current [list $node [expr {$value * $scale}]]
                    }
                }
            }
        }
    }
    close $channel
    if {$cc_count == 0} {
        fail "$spef_file holds no coupling capacitances"
    }
    puts "clock spacing: $cc_count coupling entries in $spef_file"

    # The far node names a net, a net's inner node, a port or a cell pin.
    dict for {clock entries} $far_nodes {
        foreach entry $entries {
            lassign $entry node value
            set owner $node
            set suffix ""
            regexp {^(.+?):([^:]+)$} $node - owner suffix
            if {[dict exists $name_map $owner]} {
                set owner [dict get $name_map $owner]
            }
            set owner [plain $owner]
            if {$suffix ne "" && ![string is digit $suffix]} {
                set inst [find_cell $owner]
                if {$inst eq "NULL" || [$inst findITerm $suffix] eq "NULL"} {
                    fail "coupling node $node of $clock is no pin of the design"
                }
                set other [[$inst findITerm $suffix] getNet]
                set owner [expr {$other eq "NULL" ? "" : [plain [$other getName]]}]
            } elseif {$suffix eq "" && [$block findBTerm $owner] ne "NULL"} {
                set owner [plain [[[$block findBTerm $owner] getNet] getName]]
            }
            dict set coupling $clock $owner [expr {([dict exists $coupling $clock $owner] ? [dict get $coupling $clock $owner] : 0.0) + $value}]
        }
    }

    set missing {}
    foreach place $places {
        lassign $place clock other
        if {[pair_coupling $clock $other] eq ""} {
            lappend missing "$clock/$other"
        }
    }
    if {[llength $missing]} {
        fail "no coupling in $spef_file for [join [lsort -unique $missing] {, }]"
    }
}

# table
set um [expr {double($dbu)}]
set rows {}
foreach place $places {
    lassign $place clock other layer box members
    set gap [tcl::mathfunc::min {*}[lmap pair $members {lindex $pair 4}]]
    set other_kinds [lsort -unique [lmap pair $members {lindex $pair 7}]]
    set row [list $clock $other $layer]
    foreach value $box {
        lappend row [format %.3f [expr {$value / $um}]]
    }
    lappend row [format %.3f [expr {$gap / $um}]] [format %.3f [expr {[lindex $members 0 5] / $um}]] \
        [format %.3f [expr {[run_length $members] / $um}]] [join $other_kinds ,] \
        [expr {[dict exists $fix_nets $other] ? "yes" : "no"}]
    if {$spef_file ne ""} {
        lappend row [format %.5f [pair_coupling $clock $other]]
    }
    lappend rows $row
}
set rows [lsort -index 0 [lsort -index 3 -real [lsort -index 4 -real $rows]]]

set header {clock_net neighbour_net layer x_min_um y_min_um x_max_um y_max_um spacing_um rule_spacing_um
    parallel_run_um neighbour_shape fix_net}
if {$spef_file ne ""} {
    lappend header coupling_pair_fF
}
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $header \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

set beside_fix [llength [lsearch -all -exact -index 11 $rows yes]]
puts "clock spacing: [llength $rows] places, $beside_fix beside nets of the fix;\
    $taper_pairs pairs beside taper metal left out"

# coupling by clock net
if {$spef_file ne ""} {
    set net_file [file rootname $out_file]_nets.tsv
    set channel [open $net_file w]
    puts $channel "clock_net\tneighbours\tcoupling_fF\ttotal_fF\tshare_percent"
    foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
        set neighbours [lsort -unique [lmap row [lsearch -all -inline -exact -index 0 $rows $clock] {lindex $row 1}]]
        set sum 0.0
        foreach other $neighbours {
            set sum [expr {$sum + [pair_coupling $clock $other]}]
        }
        if {![dict exists $total_cap [plain $clock]]} {
            fail "$spef_file has no D_NET for $clock"
        }
        set total [dict get $total_cap [plain $clock]]
        puts $channel [join [list $clock [llength $neighbours] [format %.5f $sum] [format %.4f $total] \
            [format %.2f [expr {100.0 * $sum / $total}]]] \t]
    }
    close $channel
}

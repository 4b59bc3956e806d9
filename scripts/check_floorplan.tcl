# Floorplan and scan targets of polar_tx, held against a DEF of the flow

source flow/polar_tx.cfg.tcl
# A derivative's settings are read over those of 1.x, as the flow reads them.
# Settings that fix the die outline are those of release 2.0, which has its
# own outline figures and macro places.
set compact 0
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
    set compact [info exists die_width]
}
if {$compact} {
    foreach name {die_aspect die_aspect_tolerance die_area_limit start_utilization start_utilization_tolerance
            placeable_fill placeable_fill_tolerance placed_fill_limit} {
        if {![info exists $name]} {
            error "the settings give no $name"
        }
    }
    set planned [dict create die_width $die_width die_height $die_height \
        core_width $core_width core_height $core_height]
}
# Release 3.0 names its macro arrangement and has rules of its own for the
# macro places, the rows and the clock root.
set small [expr {$compact && [info exists small_arrangement]}]
# Release 3.1 measures every row piece as the row cut builds it and holds the
# rows as built. Earlier releases report them.
if {![info exists row_piece_measure]} {
    set row_piece_measure macros
}
set cut_minimum [expr {$min_row_length + 2 * $site_width}]
set def_file $::env(CHECK_DEF)
# The stage tells what the DEF holds: floorplan, global (cells placed
# globally, chains stitched), placed (cells legal) or routed (the final
# layout with its clock tree, hold buffers and fillers).
set stage $::env(CHECK_STAGE)
set flavour_tags [string map {SLVT SL LVT L RVT R} $vt_flavours]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $flavour_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]

set failures 0
proc rule {name ok detail} {
    if {$ok} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {dbu} {
    return [$::block dbuToMicrons $dbu]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    expr {$allx < $burx - 1e-3 && $bllx < $aurx - 1e-3 && $ally < $bury - 1e-3 && $blly < $aury - 1e-3}
}

lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury
lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]

# A piece between two halo edges, or a halo edge and a core edge. With the
# cut's measure, halo edges are snapped outward to the site grid first.
proc piece_width {left right} {
    if {$::row_piece_measure eq "cut"} {
        set left [expr {$::core_llx + ceil(($left - $::core_llx - 1e-3) / $::site_width) * $::site_width}]
        set right [expr {$::core_llx + floor(($right - $::core_llx + 1e-3) / $::site_width) * $::site_width}]
    }
    return [expr {$right - $left}]
}

# outline
if {$compact} {
    lassign $die_aspect long short
    set ratio [expr {double($long) / $short}]
    rule outline [expr {abs($die_width / $die_height - $ratio) <= $die_aspect_tolerance * $ratio
        && abs($die_width - [dict get $planned die_width]) <= 1e-3
        && abs($die_height - [dict get $planned die_height]) <= 1e-3}] \
        [format "die %.3f x %.3f (%.4f:1), not %.3f x %.3f at %s:%s within %.0f%%" $die_width $die_height \
            [expr {$die_width / $die_height}] [dict get $planned die_width] [dict get $planned die_height] \
            $long $short [expr {100.0 * $die_aspect_tolerance}]]
    set die_area [expr {$die_width * $die_height}]
    rule die_area [expr {$die_area <= $die_area_limit}] [format "%.1f um2, over %.1f" $die_area $die_area_limit]
    set margins [list [expr {$core_llx - $die_llx}] [expr {$die_urx - $core_urx}] \
        [expr {$core_lly - $die_lly}] [expr {$die_ury - $core_ury}]]
    set margins_ok 1
    foreach margin $margins planned_margin [list $core_side_margin $core_side_margin $core_margin $core_margin] {
        if {abs($margin - $planned_margin) > 1e-3} {
            set margins_ok 0
        }
    }
    rule core_margins [expr {$margins_ok && abs($core_width - [dict get $planned core_width]) <= 1e-3
        && abs($core_height - [dict get $planned core_height]) <= 1e-3}] \
        [format "core %.3f x %.3f with margins %s (west east south north), not %.3f x %.3f with %.2f and %.2f" \
            $core_width $core_height [lmap margin $margins { format %.3f $margin }] \
            [dict get $planned core_width] [dict get $planned core_height] $core_side_margin $core_margin]
} else {
    # The core height moves in 2.16 um steps, which allows the ratio 2.5%.
    rule outline [expr {abs($core_width / $core_height - $aspect_ratio) <= 0.025 * $aspect_ratio
        && abs($die_width / $die_height - $aspect_ratio) <= 0.025 * $aspect_ratio}] \
        [format "core %.2f x %.2f, die %.2f x %.2f, not %.2f:1" $core_width $core_height $die_width $die_height $aspect_ratio]
}

# instances by kind
set macros {}
set cell_area 0.0
set macro_area 0.0
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} {
            lappend cell_boxes [list [$inst getName] [box_um [$inst getBBox]]]
        }
    }
}

# utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan" && $compact} {
    set low [expr {100.0 * ($start_utilization - $start_utilization_tolerance)}]
    set high [expr {100.0 * ($start_utilization + $start_utilization_tolerance)}]
    rule starting_utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%%, outside %.1f%% to %.1f%%" $utilization $low $high]
} elseif {$stage eq "floorplan"} {
    rule starting_utilization [expr {abs($utilization - 100.0 * $core_utilization) <= 1.0}] \
        [format "%.2f%%, not %.0f%% within a point" $utilization [expr {100.0 * $core_utilization}]]
} else {
    puts [format "NOTE utilization after placement %.2f%% without taps" $utilization]
}

# placeable fill
# The placeable area is what the rows cover, less the soft blockages over
# them. Blockages can overlap, so each row counts the union of their parts
# inside it.
proc union_area {boxes} {
    set edges {}
    foreach box $boxes {
        lappend edges [lindex $box 1] [lindex $box 3]
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box llx lly urx ury
            if {$lly <= $bottom + 1e-6 && $ury >= $top - 1e-6} {
                lappend spans [list $llx $urx]
            }
        }
        set covered 0.0
        set reach -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span left right
            set left [expr {max($left, $reach)}]
            if {$right > $left} {
                set covered [expr {$covered + $right - $left}]
                set reach $right
            }
        }
        set area [expr {$area + $covered * ($top - $bottom)}]
    }
    return $area
}

if {$compact} {
    set soft_boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft_boxes [box_um [$blockage getBBox]]
        }
    }
    set placeable 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] row_llx row_lly row_urx row_ury
        set inside {}
        foreach box $soft_boxes {
            lassign $box llx lly urx ury
            set llx [expr {max($llx, $row_llx)}]
            set lly [expr {max($lly, $row_lly)}]
            set urx [expr {min($urx, $row_urx)}]
            set ury [expr {min($ury, $row_ury)}]
            if {$urx > $llx && $ury > $lly} {
                lappend inside [list $llx $lly $urx $ury]
            }
        }
        set placeable [expr {$placeable + ($row_urx - $row_llx) * ($row_ury - $row_lly) - [union_area $inside]}]
    }
    set fill [expr {100.0 * $cell_area / $placeable}]
    puts [format "NOTE placeable fill %.2f%%: %.1f um2 of cells in %.1f um2 of rows outside soft blockages" \
        $fill $cell_area $placeable]
    if {$stage eq "floorplan"} {
        set low [expr {100.0 * ($placeable_fill - $placeable_fill_tolerance)}]
        set high [expr {100.0 * ($placeable_fill + $placeable_fill_tolerance)}]
        rule placeable_fill [expr {$fill >= $low && $fill <= $high}] \
            [format "%.2f%%, outside %.1f%% to %.1f%%" $fill $low $high]
    } elseif {$stage eq "placed"} {
        rule placed_fill [expr {$fill <= 100.0 * $placed_fill_limit}] \
            [format "%.2f%%, over %.1f%%" $fill [expr {100.0 * $placed_fill_limit}]]
    } elseif {$stage eq "routed" && ![info exists routed_fill_limit]} {
        puts "NOTE routed fill not held for this release, whose settings give no routed_fill_limit"
    } elseif {$stage eq "routed"} {
        rule routed_fill [expr {$fill <= 100.0 * $routed_fill_limit}] \
            [format "%.2f%%, over %.1f%%" $fill [expr {100.0 * $routed_fill_limit}]]
    }
}

# macro places and the way their pins face
# Every pin of these macros lies on the left edge of the master, so the
# orientation alone tells where the pins face.
proc pin_face {inst} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry xMin] > 100} {
                    return unknown
                }
            }
        }
    }
    return [dict get {R0 west MX west R180 east MY east} [$inst getOrient]]
}

set store {}
set lines {}
set captures {}
if {$small} {
    # In 3.0 the input store and both delay lines share one master, so the
    # instance name tells the kinds apart. The lines are kept in the order
    # amplitude, phase.
    set others {}
    foreach name [lsort [lmap inst $macros { $inst getName }]] {
        switch -glob $name {
            u_in.* { lappend store [$block findInst $name] }
            u_align.* { lappend lines [$block findInst $name] }
            u_cap.* { lappend captures [$block findInst $name] }
            default { lappend others $name }
        }
    }
    set line_names [lmap inst $lines { $inst getName }]
    set kinds_known [expr {[llength $store] == 1 && [llength $captures] == 4 && ![llength $others]
        && [llength $lines] == 2 && [string match u_align.u_amp.* [lindex $line_names 0]]
        && [string match u_align.u_phase.* [lindex $line_names 1]]}]
    rule macro_count $kinds_known \
        "[llength $store] input store, delay lines {$line_names}, [llength $captures] capture memories, others {$others}"
} else {
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            fakeregfile_64x64 { lappend store $inst }
            fakeregfile_128x64 { lappend lines $inst }
            fakeram_256x64 { lappend captures $inst }
        }
    }
    rule macro_count [expr {[llength $store] == 1 && [llength $lines] == 2 && [llength $captures] == 4}] \
        "[llength $store] input store, [llength $lines] delay lines, [llength $captures] capture memories"
}

set legal 1
set seen {}
foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box llx lly urx ury
    if {$llx < $core_llx - 1e-3 || $lly < $core_lly - 1e-3 || $urx > $core_urx + 1e-3 || $ury > $core_ury + 1e-3} {
        rule macro_legal 0 "[$inst getName] lies outside the core"
        set legal 0
    }
    foreach other $seen {
        if {[overlaps $box [lindex $other 1]]} {
            rule macro_legal 0 "[$inst getName] overlaps [lindex $other 0]"
            set legal 0
        }
    }
    if {![$inst isFixed]} {
        rule macro_legal 0 "[$inst getName] is not fixed"
        set legal 0
    }
    lappend seen [list [$inst getName] $box]
}
if {$legal} {
    rule macro_legal 1 ""
}

if {$small && !$kinds_known} {
    foreach name {store_place delay_line_place capture_place capture_channel_0 capture_channel_2} {
        rule $name 0 "not checked, the macros are not known by kind"
    }
} elseif {$small} {
    # Every macro stands on an M4 track, so flush means within one M4 pitch
    # of the core edge.
    set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]

    # input store in the south-west corner
    set inst [lindex $store 0]
    lassign [box_um [$inst getBBox]] llx lly urx ury
    rule store_place [expr {abs($llx - $core_llx) < 1e-3 && abs($lly - $core_lly) <= $pitch + 1e-3
        && [pin_face $inst] eq "east"}] \
        [format "%s at (%.3f, %.3f) facing %s, not in the south-west corner facing east" \
            [$inst getName] $llx $lly [pin_face $inst]]

    # delay lines in the south band
    # The phase line stands east of the amplitude line with a channel between
    # them, so that its pins face rows and not the back of the other line.
    lassign [box_um [[lindex $lines 0] getBBox]] amp_llx amp_lly amp_urx amp_ury
    lassign [box_um [[lindex $lines 1] getBBox]] phase_llx phase_lly phase_urx phase_ury
    set line_faces [lmap inst $lines { pin_face $inst }]
    set line_channel [expr {$phase_llx - $amp_urx}]
    set line_east_piece [expr {$core_urx - $phase_urx - $macro_halo}]
    switch $small_arrangement {
        east {
            set piece_ok [expr {$line_east_piece >= $min_row_length - 1e-3}]
            set piece_note [format "%.2f um of rows east of the phase line's halo (at least %.1f)" \
                $line_east_piece $min_row_length]
        }
        middle {
            set piece_ok 1
            set piece_note "middle arrangement"
        }
        rows {
            set line_east_piece [piece_width [expr {$phase_urx + $macro_halo}] $core_urx]
            set piece_ok [expr {$line_east_piece >= $cut_minimum - 1e-3}]
            set piece_note [format "%.3f um of rows east of the phase line's halo edge snapped (at least %.3f)" \
                $line_east_piece $cut_minimum]
        }
        flush {
            set piece_ok [expr {[piece_width [expr {$phase_urx + $macro_halo}] $core_urx] <= 1e-3}]
            set piece_note [format "the phase line's halo %.3f um from the east edge (flush)" $line_east_piece]
        }
        default {
            set piece_ok 0
            set piece_note "no rule for the arrangement $small_arrangement"
        }
    }
    rule delay_line_place [expr {$line_faces eq {west west} && abs($amp_lly - $phase_lly) < 1e-3
        && abs($amp_lly - $core_lly) <= $pitch + 1e-3 && $line_channel >= $capture_channel - 1e-3 && $piece_ok}] \
        [format "faces %s, lower edges %.3f and %.3f, %.2f um from the amplitude line to the phase line\
            (at least %.1f), %s" $line_faces $amp_lly $phase_lly $line_channel $capture_channel $piece_note]

    # capture row along the north edge, clear of both ends
    set captures [lsort -real -index 1 [lmap inst $captures { list $inst {*}[box_um [$inst getBBox]] }]]
    set faces [lmap entry $captures { pin_face [lindex $entry 0] }]
    set flush 1
    foreach entry $captures {
        if {abs($core_ury - [lindex $entry 4]) > $pitch + 1e-3} {
            set flush 0
        }
    }
    set row_west_piece [piece_width $core_llx [expr {[lindex $captures 0 1] - $macro_halo}]]
    set row_east_piece [piece_width [expr {[lindex $captures end 3] + $macro_halo}] $core_urx]
    set least [expr {$row_piece_measure eq "cut" ? $cut_minimum : $min_row_length}]
    rule capture_place [expr {$flush && $faces eq {east west east west}
        && $row_west_piece >= $least - 1e-3 && $row_east_piece >= $least - 1e-3}] \
        [format "faces %s, flush with the north edge %d, %.2f and %.2f um of rows beyond the west and east halos\
            (at least %.3f)" $faces $flush $row_west_piece $row_east_piece $least]
} else {
    foreach inst $store {
        lassign [box_um [$inst getBBox]] llx lly urx ury
        rule store_place [expr {abs($llx - $core_llx) < 1e-3 && [pin_face $inst] eq "east"}] \
            "[$inst getName] at x $llx facing [pin_face $inst], not at the west edge facing east"
    }

    set line_boxes [lmap inst $lines { box_um [$inst getBBox] }]
    set line_faces [lmap inst $lines { pin_face $inst }]
    set line_middle [expr {([lindex $line_boxes 0 0] + [lindex $line_boxes end 2]) / 2}]
    rule delay_line_place [expr {[lsort -unique $line_faces] eq "west"
        && abs([lindex $line_boxes 0 1] - [lindex $line_boxes end 1]) < 1e-3
        && $line_middle >= $core_llx + 2.0 * $core_width / 3}] \
        "faces $line_faces, lower edges [lindex $line_boxes 0 1] and [lindex $line_boxes end 1], middle at x $line_middle"

    set captures [lsort -real -index 1 [lmap inst $captures { list $inst {*}[box_um [$inst getBBox]] }]]
    set faces [lmap entry $captures { pin_face [lindex $entry 0] }]
    if {$compact} {
        # The floorplan puts every macro on an M4 track, so flush means within
        # one M4 pitch of the core edge. The row spans the core when its end
        # halos reach both core edges, leaving no strip of rows at either end.
        set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
        set flush 1
        foreach entry $captures {
            lassign $entry inst llx lly urx ury
            switch $capture_arrangement {
                north { set offset [expr {$core_ury - $ury}] }
                south { set offset [expr {$lly - $core_lly}] }
                default { error "unknown capture arrangement $capture_arrangement" }
            }
            if {abs($offset) > $pitch + 1e-3} {
                set flush 0
            }
        }
        set row_start [lindex $captures 0 1]
        set row_end [lindex $captures end 3]
        set spans_core [expr {$row_start - $macro_halo <= $core_llx + 1e-3 && $row_end + $macro_halo >= $core_urx - 1e-3}]
        rule capture_place [expr {$flush && $faces eq {east west east west} && $spans_core}] \
            "faces $faces, flush with the $capture_arrangement edge $flush, row from x $row_start to $row_end"
    } else {
        set flush 1
        foreach entry $captures {
            if {abs([lindex $entry 4] - $core_ury) > 1e-3} {
                set flush 0
            }
        }
        set row_end [lindex $captures end 3]
        rule capture_place [expr {$flush && $faces eq {east west east west} && $core_urx - $row_end < 1.0}] \
            "faces $faces, flush with the north edge $flush, row ends at x $row_end"
    }
}
if {!$small || $kinds_known} {
    foreach pair {0 2} {
        set gap [expr {[lindex $captures [expr {$pair + 1}] 1] - [lindex $captures $pair 3]}]
        rule capture_channel_$pair [expr {$gap >= $capture_channel - 1e-3}] \
            [format "%.2f um between the pins of a facing pair, under %.1f" $gap $capture_channel]
    }
}

# macro gaps
# Halos that face each other across a gap, and a halo and the core edge,
# must touch or leave at least one row piece between them. A narrower gap
# keeps no rows or taps, and no buffer can cross it.
if {$compact} {
    set grown [lmap inst $macros {
        lassign [box_um [$inst getBBox]] llx lly urx ury
        list [$inst getName] [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
            [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]
    }]
    set least [expr {$row_piece_measure eq "cut" ? $cut_minimum : $min_row_length}]
    set narrow {}
    for {set index 0} {$index < [llength $grown]} {incr index} {
        lassign [lindex $grown $index] name llx lly urx ury
        foreach edge {west east} gap [list [piece_width $core_llx $llx] [piece_width $urx $core_urx]] {
            if {$gap > 1e-3 && $gap < $least - 1e-3} {
                lappend narrow [format "the halo of %s and the %s core edge %.3f um apart" $name $edge $gap]
            }
        }
        foreach second [lrange $grown [expr {$index + 1}] end] {
            lassign $second other other_llx other_lly other_urx other_ury
            if {min($ury, $other_ury) - max($lly, $other_lly) <= 1e-3} {
                continue
            }
            set gap [expr {$other_llx >= $urx ? [piece_width $urx $other_llx] : [piece_width $other_urx $llx]}]
            if {$gap > 1e-3 && $gap < $least - 1e-3} {
                lappend narrow [format "the halos of %s and %s %.3f um apart" $name $other $gap]
            }
        }
    }
    rule macro_gap [expr {![llength $narrow]}] \
        "[join $narrow {, }], under the [format %.3f $least] um row piece"
}

# rows over the register files
# The rows must pass whole over every register file, between its halo and the
# capture row's halos, as they pass over 2.0's delay lines.
if {$small} {
    set rows_at [dict create]
    set rows_under [dict create]
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [llength $pieces]
        dict lappend rows_under [$box yMax] [llength $pieces]
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    if {$kinds_known} {
        set capture_low [expr {[tcl::mathfunc::min {*}[lmap entry $captures { lindex $entry 2 }]] - $macro_halo}]
        set cut {}
        set counts {}
        foreach inst [concat $store $lines] {
            lassign [box_um [$inst getBBox]] llx lly urx ury
            set left [expr {max($core_llx, $llx - $macro_halo)}]
            set right [expr {min($core_urx, $urx + $macro_halo)}]
            set count 0
            foreach bottom [lsort -integer [dict keys $rows_at]] {
                set top [lindex $pieces [lindex [dict get $rows_at $bottom] 0] 3]
                if {[um $bottom] < $ury + $macro_halo - 1e-3 || [um $top] > $capture_low + 1e-3} {
                    continue
                }
                incr count
                set whole 0
                foreach index [dict get $rows_at $bottom] {
                    lassign [lindex $pieces $index] piece_llx piece_lly piece_urx piece_ury
                    if {[um $piece_llx] <= $left + 1e-3 && [um $piece_urx] >= $right - 1e-3} {
                        set whole 1
                    }
                }
                if {!$whole} {
                    lappend cut [format "the row at y %.3f is cut over %s" [um $bottom] [$inst getName]]
                }
            }
            if {!$count} {
                lappend cut "no row passes between the halos of [$inst getName] and the capture row"
            }
            lappend counts $count
        }
        puts "NOTE rows between the register files' halos and the capture row's halos: [join $counts {, }]"
        rule register_file_rows [expr {![llength $cut]}] "[join [lrange $cut 0 2] {; }] ([llength $cut] in all)"
    } else {
        rule register_file_rows 0 "not checked, the macros are not known by kind"
    }

    # standard-cell regions
    # A flood fill over the row pieces: pieces in neighbouring rows that
    # overlap, and pieces of one row that touch, belong to one region.
    set region_of [lrepeat [llength $pieces] -1]
    set regions {}
    for {set start 0} {$start < [llength $pieces]} {incr start} {
        if {[lindex $region_of $start] >= 0} {
            continue
        }
        set region [llength $regions]
        lset region_of $start $region
        set queue [list $start]
        set area 0.0
        while {[llength $queue]} {
            set queue [lassign $queue current]
            lassign [lindex $pieces $current] llx lly urx ury
            set area [expr {$area + [um [expr {$urx - $llx}]] * [um [expr {$ury - $lly}]]}]
            set neighbours {}
            foreach {table level least} [list $rows_at $ury 1 $rows_under $lly 1 $rows_at $lly 0] {
                if {![dict exists $table $level]} {
                    continue
                }
                foreach index [dict get $table $level] {
                    lassign [lindex $pieces $index] other_llx other_lly other_urx other_ury
                    if {min($urx, $other_urx) - max($llx, $other_llx) >= $least} {
                        lappend neighbours $index
                    }
                }
            }
            foreach index $neighbours {
                if {[lindex $region_of $index] < 0} {
                    lset region_of $index $region
                    lappend queue $index
                }
            }
        }
        lassign [lindex $pieces $start] llx lly
        lappend regions [list $area [um $llx] [um $lly]]
    }
    set regions [lsort -real -decreasing -index 0 $regions]
    set described [lmap entry $regions { format "%.1f um2 from (%.3f, %.3f)" {*}$entry }]
    rule cell_area_connected [expr {[llength $regions] == 1}] "[llength $regions] regions of rows: [join $described {, }]"
}

# rows as built
# Every part of the core outside the macro halos and the hard blockages must
# hold rows. Each halo is grown by one site and one row before it is taken
# away, because the cut snaps a halo edge outward to the site grid and drops
# every row that a halo overlaps in y.
proc subtract_spans {spans cuts} {
    foreach cut $cuts {
        lassign $cut cut_left cut_right
        set kept {}
        foreach span $spans {
            lassign $span left right
            if {$cut_left > $left + 1e-3} {
                lappend kept [list $left [expr {min($right, $cut_left)}]]
            }
            if {$cut_right < $right - 1e-3} {
                lappend kept [list [expr {max($left, $cut_right)}] $right]
            }
        }
        set spans $kept
    }
    return $spans
}

set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
set strip_count [expr {int(floor(($core_height + 1e-3) / $row_height))}]
set core_spans [list [list $core_llx [expr {$core_llx + floor(($core_width + 1e-3) / $site_width) * $site_width}]]]

# covered spans by strip
set covered_spans [dict create]
foreach box $row_boxes {
    lassign $box llx lly urx ury
    set first [expr {int(ceil(($lly - $core_lly - 1e-3) / $row_height))}]
    set last [expr {int(floor(($ury - $core_lly + 1e-3) / $row_height)) - 1}]
    for {set strip [expr {max($first, 0)}]} {$strip <= min($last, $strip_count - 1)} {incr strip} {
        dict lappend covered_spans $strip [list $llx $urx]
    }
}

# halos and hard blockages
# A grown halo takes a strip away only where it covers the whole strip, so
# the allowance stays one row. A hard blockage takes every strip it touches.
set keep_out_boxes [lmap inst $macros {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    list [expr {$llx - $macro_halo - $site_width}] [expr {$lly - $macro_halo - $row_height}] \
        [expr {$urx + $macro_halo + $site_width}] [expr {$ury + $macro_halo + $row_height}] whole
}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend keep_out_boxes [list {*}[box_um [$blockage getBBox]] touched]
    }
}

# dead pieces by strip, stacked into rectangles
set dead_area 0.0
set row_area 0.0
set open_pieces [dict create]
set dead_pieces {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set bottom [expr {$core_lly + $strip * $row_height}]
    set top [expr {$bottom + $row_height}]
    set cuts {}
    foreach box $keep_out_boxes {
        lassign $box llx lly urx ury reach
        if {$reach eq "whole" ? ($lly <= $bottom + 1e-3 && $ury >= $top - 1e-3)
                : ($lly < $top - 1e-3 && $ury > $bottom + 1e-3)} {
            lappend cuts [list $llx $urx]
        }
    }
    set covered {}
    if {[dict exists $covered_spans $strip]} {
        set covered [dict get $covered_spans $strip]
    }
    foreach span [subtract_spans $core_spans [subtract_spans $core_spans $covered]] {
        set row_area [expr {$row_area + ([lindex $span 1] - [lindex $span 0]) * $row_height}]
    }
    set still_open [dict create]
    foreach span [subtract_spans [subtract_spans $core_spans $cuts] $covered] {
        lassign $span left right
        set dead_area [expr {$dead_area + ($right - $left) * $row_height}]
        set key [format "%.3f %.3f" $left $right]
        if {[dict exists $open_pieces $key]} {
            dict set still_open $key [lreplace [dict get $open_pieces $key] 3 3 $top]
            dict unset open_pieces $key
        } else {
            dict set still_open $key [list $left $bottom $right $top]
        }
    }
    lappend dead_pieces {*}[dict values $open_pieces]
    set open_pieces $still_open
}
lappend dead_pieces {*}[dict values $open_pieces]
set dead_pieces [lsort -real -decreasing -index 0 [lmap piece $dead_pieces {
    lassign $piece llx lly urx ury
    list [expr {($urx - $llx) * ($ury - $lly)}] {*}$piece
}]]
set described [lmap piece [lrange $dead_pieces 0 2] {
    lassign $piece area llx lly urx ury
    format "%.3f x %.3f um from (%.3f, %.3f) to (%.3f, %.3f)" [expr {$urx - $llx}] [expr {$ury - $lly}] $llx $lly $urx $ury
}]
puts [format "NOTE rows cover %.1f um2, and %.1f um2 of the core outside the halos holds none" $row_area $dead_area]
if {![llength $row_boxes]} {
    set rows_ok 0
    set rows_detail "the database holds no rows"
} else {
    set rows_ok [expr {![llength $dead_pieces]}]
    set rows_detail [format "%.1f um2 of the core outside the halos holds no rows: %s (%d in all)" \
        $dead_area [join $described {, }] [llength $dead_pieces]]
}
# Released layouts from before the rule are reported and stay as they are.
if {$row_piece_measure eq "cut"} {
    rule rows_built $rows_ok $rows_detail
} elseif {$rows_ok} {
    puts "NOTE rows_built holds, reported only for this release"
} else {
    puts "NOTE rows_built fails, reported only for this release: $rows_detail"
}

# row pieces beside the macros
# Each piece lies between a halo and a core edge, or between two halos that
# face each other across a gap, unless a third halo fills that gap over the
# whole y span the two share.
proc snap_down {x} {
    expr {$::core_llx + floor(($x - $::core_llx + 1e-3) / $::site_width) * $::site_width}
}
proc snap_up {x} {
    expr {$::core_llx + ceil(($x - $::core_llx - 1e-3) / $::site_width) * $::site_width}
}

set halos [lmap inst $macros {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    list "the halo of [$inst getName]" [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
        [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]
}]
set row_pieces {}
for {set index 0} {$index < [llength $halos]} {incr index} {
    lassign [lindex $halos $index] name llx lly urx ury
    set low [expr {max($lly, $core_lly)}]
    set high [expr {min($ury, $core_ury)}]
    lappend row_pieces [list "the west core edge" $core_llx $core_llx $name $llx [snap_down $llx] $low $high]
    lappend row_pieces [list $name $urx [snap_up $urx] "the east core edge" $core_urx $core_urx $low $high]
    foreach second [lrange $halos [expr {$index + 1}] end] {
        lassign $second other other_llx other_lly other_urx other_ury
        set low [expr {max($lly, $other_lly, $core_lly)}]
        set high [expr {min($ury, $other_ury, $core_ury)}]
        if {$other_llx >= $urx} {
            lappend row_pieces [list $name $urx [snap_up $urx] $other $other_llx [snap_down $other_llx] $low $high]
        } else {
            lappend row_pieces [list $other $other_urx [snap_up $other_urx] $name $llx [snap_down $llx] $low $high]
        }
    }
}

set minimum [expr {$min_row_length + 2 * $site_width}]
set minimum_sites [expr {int(ceil(($minimum - 1e-3) / $site_width))}]
foreach piece $row_pieces {
    lassign $piece west left snapped_left east right snapped_right low high
    if {$right - $left <= 1e-3 || $high - $low <= 1e-3} {
        continue
    }
    set filled 0
    foreach halo $halos {
        lassign $halo name llx lly urx ury
        if {$name ni [list $west $east] && $llx < $right - 1e-3 && $urx > $left + 1e-3
                && $lly <= $low + 1e-3 && $ury >= $high - 1e-3} {
            set filled 1
        }
    }
    if {$filled} {
        continue
    }
    set widest 0.0
    foreach box $row_boxes {
        lassign $box row_llx row_lly row_urx row_ury
        if {$row_lly < $high - 1e-3 && $row_ury > $low + 1e-3} {
            set widest [expr {max($widest, min($row_urx, $right) - max($row_llx, $left))}]
        }
    }
    set built [expr {$widest > 1e-3 ? [format "%.3f um" $widest] : "none"}]
    set snapped [expr {$snapped_right - $snapped_left}]
    if {[string match "the halo of*" $west] && [string match "the halo of*" $east]} {
        set between "the halos of [string range $west 12 end] and [string range $east 12 end]"
    } else {
        set between "$west and $east"
    }
    puts [format "NOTE row piece between %s: %.3f um on the macros, %.3f um (%d sites) snapped,\
        minimum %.3f um (%d sites), built %s" $between [expr {$right - $left}] $snapped \
        [expr {round($snapped / $site_width)}] $minimum $minimum_sites $built]
}

# keep-outs
# No row and no cell within the halo of a macro, and a soft blockage in front
# of every pin face.
set halo_boxes {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    set shrink 0.01
    lappend halo_boxes [list [$inst getName] \
        [list [expr {$llx - $macro_halo + $shrink}] [expr {$lly - $macro_halo + $shrink}] \
              [expr {$urx + $macro_halo - $shrink}] [expr {$ury + $macro_halo - $shrink}]]]
}
set intruders {}
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    foreach halo $halo_boxes {
        if {[overlaps $row_box [lindex $halo 1]]} {
            lappend intruders "row [$row getName] in the halo of [lindex $halo 0]"
        }
    }
}
if {$stage ni {placed routed}} {
    set cell_boxes {}
}
foreach cell $cell_boxes {
    foreach halo $halo_boxes {
        if {[overlaps [lindex $cell 1] [lindex $halo 1]]} {
            lappend intruders "cell [lindex $cell 0] in the halo of [lindex $halo 0]"
        }
    }
}
rule macro_halo [expr {![llength $intruders]}] "[llength $intruders] intruders, such as [lindex $intruders 0]"

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
    }
}
set bare {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    set probe [expr {[pin_face $inst] eq "east" ? $urx + 1.0 : $llx - 1.0}]
    set probe_box [list [expr {$probe - 0.1}] [expr {($lly + $ury) / 2 - 0.1}] [expr {$probe + 0.1}] [expr {($lly + $ury) / 2 + 0.1}]]
    set covered 0
    foreach box $soft {
        if {[overlaps $probe_box $box]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend bare [$inst getName]
    }
}
rule pin_channel_blockage [expr {![llength $bare]}] "no soft blockage in front of $bare"

# pins by interface
proc pin_side {bterm} {
    set box [box_um [$bterm getBBox]]
    lassign $box llx lly urx ury
    if {$llx <= $::die_llx + 1e-3} { return west }
    if {$urx >= $::die_urx - 1e-3} { return east }
    if {$lly <= $::die_lly + 1e-3} { return south }
    if {$ury >= $::die_ury - 1e-3} { return north }
    return inside
}

proc pin_centre {bterm} {
    lassign [box_um [$bterm getBBox]] llx lly urx ury
    return [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
}

set sides {
    fe_* west
    dco_* east
    pa_* east
    s_axi_* north
    aclk north
    aresetn north
    clk_tx south
    tx_rst_n south
    scan_* south
}
set wrong {}
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            set group $pattern
            break
        }
    }
    set side [pin_side $bterm]
    if {$expected eq "" || $side ne $expected} {
        lappend wrong "$name on $side"
        continue
    }
    lassign [pin_centre $bterm] x y
    dict lappend spans $group [expr {$side in {west east} ? $y : $x}]
}
rule pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their side, such as [lindex $wrong 0]"

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
if {![llength $wrong] && $compact} {
    # The PA serializer abuts the east edge, so every pa_* and dco_* pin
    # keeps its distance from the south-east corner in the 1.0 layout, read
    # from that layout's DEF.
    set reference [open $::env(CHECK_PIN_REFERENCE)]
    set text [read $reference]
    close $reference
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_units
    regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> ref_llx ref_lly ref_urx ref_ury
    set moved {}
    set found 0
    foreach {match name x y} [regexp -all -inline {\- (\S+) \+ NET [^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $text] {
        if {![string match pa_* $name] && ![string match dco_* $name]} {
            continue
        }
        incr found
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend moved "$name missing"
            continue
        }
        lassign [pin_centre $bterm] px py
        set reference_x [expr {double($ref_urx - $x) / $reference_units}]
        set reference_y [expr {double($y - $ref_lly) / $reference_units}]
        if {abs($die_urx - $px - $reference_x) > 1e-3 || abs($py - $die_lly - $reference_y) > 1e-3} {
            lappend moved [format "%s at %.3f um from the south edge, 1.0 %.3f" $name [expr {$py - $die_lly}] $reference_y]
        }
    }
    rule serializer_pins [expr {$found == 38 && ![llength $moved]}] \
        "$found pa_* and dco_* pins in the 1.0 layout, [llength $moved] moved, such as [lindex $moved 0]"
    if {$small} {
        # The capture row leaves rows at its west end, so the front-end band
        # may use the whole west edge above the input store.
        if {$kinds_known && [dict exists $spans fe_*]} {
            lassign [box_um [[lindex $store 0] getBBox]] llx lly urx ury
            lassign [span [dict get $spans fe_*]] fe_low fe_high
            set room_low [expr {$ury + $macro_halo}]
            rule pins_west [expr {$fe_low >= $room_low - 1e-3 && $fe_high <= $core_ury + 1e-3}] \
                [format "fe_* from y %.3f to %.3f, the input store's halo and the north core edge leave %.3f to %.3f" \
                    $fe_low $fe_high $room_low $core_ury]
        } else {
            rule pins_west 0 "not checked, no fe_* pins or the macros are not known by kind"
        }
    } elseif {[llength $store] && [llength $captures]} {
        lassign [box_um [[lindex $store 0] getBBox]] llx lly urx ury
        set capture_low [tcl::mathfunc::min {*}[lmap entry $captures { lindex $entry 2 }]]
        set capture_high [tcl::mathfunc::max {*}[lmap entry $captures { lindex $entry 4 }]]
        if {$ury <= $capture_low} {
            set room [list [expr {$ury + $macro_halo}] [expr {$capture_low - $macro_halo}]]
        } else {
            set room [list [expr {$capture_high + $macro_halo}] [expr {$lly - $macro_halo}]]
        }
        lassign [span [dict get $spans fe_*]] fe_low fe_high
        rule pins_west [expr {$fe_low >= [lindex $room 0] - 1e-3 && $fe_high <= [lindex $room 1] + 1e-3}] \
            [format "fe_* from y %.3f to %.3f, the halos of the input store and the capture row leave %.3f to %.3f" \
                $fe_low $fe_high {*}$room]
    }
} elseif {![llength $wrong]} {
    lassign [span [dict get $spans dco_*]] dco_low dco_high
    lassign [span [dict get $spans pa_*]] pa_low pa_high
    rule pins_east [expr {$dco_low >= $die_height / 3 && $dco_high <= 2 * $die_height / 3 && $pa_high < $dco_low}] \
        "dco_* from y $dco_low to $dco_high, pa_* from $pa_low to $pa_high"
    if {[llength $store]} {
        lassign [box_um [[lindex $store 0] getBBox]] llx lly urx ury
        lassign [span [dict get $spans fe_*]] fe_low fe_high
        rule pins_west [expr {$fe_low >= $lly - 40.0 && $fe_high <= $ury + 40.0}] \
            "fe_* from y $fe_low to $fe_high, the input store from $lly to $ury"
    }
}
if {![llength $wrong]} {
    set clock_x [lindex [dict get $spans clk_tx] 0]
    rule pins_south [expr {abs($clock_x - $die_width / 2) <= 0.1 * $die_width}] "clk_tx at x $clock_x"
}

# clock root
# The clk_tx pin, u_clkrst's box north of it and the straight path between
# them must cross no macro, halo or pin strip, because a clock wire over a
# macro spends what is left to the clk_tx insertion cap.
# Clips the segment against the box shrunk by 1 nm (Liang and Barsky), so a
# segment that only runs along an edge does not cross.
proc segment_crosses {segment box} {
    lassign $segment x1 y1 x2 y2
    lassign $box llx lly urx ury
    set deltas [list [expr {$x1 - $x2}] [expr {$x2 - $x1}] [expr {$y1 - $y2}] [expr {$y2 - $y1}]]
    set rooms [list [expr {$x1 - $llx}] [expr {$urx - $x1}] [expr {$y1 - $lly}] [expr {$ury - $y1}]]
    set low 0.0
    set high 1.0
    foreach delta $deltas room $rooms {
        set room [expr {$room - 1e-3}]
        if {$delta == 0} {
            if {$room < 0} {
                return 0
            }
            continue
        }
        set fraction [expr {double($room) / $delta}]
        if {$delta < 0} {
            set low [expr {max($low, $fraction)}]
        } else {
            set high [expr {min($high, $fraction)}]
        }
    }
    expr {$low <= $high}
}

if {$small} {
    set obstacles {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] llx lly urx ury
        lappend obstacles [$inst getName] [list $llx $lly $urx $ury]
        lappend obstacles "the halo of [$inst getName]" [list [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
            [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]]
    }
    # A pin strip is named after the macro whose pin face it touches.
    foreach box $soft {
        lassign $box llx lly urx ury
        set name [format "the soft blockage at (%.3f, %.3f)" $llx $lly]
        foreach inst $macros {
            lassign [box_um [$inst getBBox]] macro_llx macro_lly macro_urx macro_ury
            if {(abs($urx - $macro_llx) < 1e-3 || abs($llx - $macro_urx) < 1e-3)
                    && min($ury, $macro_ury) - max($lly, $macro_lly) > 1e-3} {
                set name "the pin strip of [$inst getName]"
            }
        }
        lappend obstacles $name $box
    }

    set clock_pin [$block findBTerm clk_tx]
    set region [$block findRegion clock_roots]
    set problems {}
    if {$clock_pin eq "NULL" || ![llength [$clock_pin getBPins]] || [$clock_pin getFirstPinPlacementStatus] eq "NONE"} {
        lappend problems "clk_tx is not placed"
    }
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        lappend problems "no clock_roots region of one box"
    }
    if {![llength $problems]} {
        set pin_box [box_um [$clock_pin getBBox]]
        lassign [pin_centre $clock_pin] pin_x pin_y
        set root_box [box_um [lindex [$region getBoundaries] 0]]
        lassign $root_box root_llx root_lly root_urx root_ury
        set path [list $pin_x $pin_y [expr {min(max($pin_x, $root_llx), $root_urx)}] $root_lly]
        set crossed [dict create pin {} path {} box {}]
        foreach {name box} $obstacles {
            if {[overlaps $pin_box $box]} {
                dict lappend crossed pin $name
            }
            if {[segment_crosses $path $box]} {
                dict lappend crossed path $name
            }
            if {[overlaps $root_box $box]} {
                dict lappend crossed box $name
            }
        }
        foreach part {pin path box} label {"the pin" "the path" "the clock_roots box"} {
            if {[llength [dict get $crossed $part]]} {
                lappend problems "$label crosses [join [dict get $crossed $part] {, }]"
            }
        }
        if {$pin_x < $root_llx - 1e-3 || $pin_x > $root_urx + 1e-3 || $root_lly < [lindex $pin_box 3] - 1e-3} {
            lappend problems "the clock_roots box is not north of the pin"
        }
        puts [format "NOTE clk_tx at x %.3f, clock_roots box from x %.3f to %.3f and y %.3f to %.3f" \
            $pin_x $root_llx $root_urx $root_lly $root_ury]
    }
    rule clock_root [expr {![llength $problems]}] [join $problems {; }]
}

# routing layers
# Signals use M1 to M7 only, and the supply pins are the M7 straps.
set layer_number {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
set top_layers {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    lappend top_layers $high
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
    lappend top_layers $layer
}
set high_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [dict exists $layer_number [$layer getName]] && [dict get $layer_number [$layer getName]] > 7} {
                lappend high_shapes "[$net getName] on [$layer getName]"
            }
        }
    }
}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pin_layers $layer
            } else {
                lappend top_layers $layer
            }
        }
    }
}
set too_high [lsearch -all -inline -not [lmap layer $top_layers {
    expr {[dict get $layer_number $layer] <= 7 ? "" : $layer}
}] ""]
rule routing_layers [expr {![llength $too_high] && ![llength $high_shapes]
    && [lsort -unique $supply_pin_layers] eq "M7"}] \
    "layers above M7: [lsort -unique $too_high] [lrange $high_shapes 0 2], supply pins on [lsort -unique $supply_pin_layers]"

# layout of the released outline
# A release built in an earlier release's outline must match that release's
# floorplan DEF in die, rows, macros and every pin, so the top only exchanges
# views. The DEF is read as text, and a statement of a compared section that
# does not parse fails the rules that use it instead of being passed over.
if {[info exists ::env(CHECK_LAYOUT_REFERENCE)] && $::env(CHECK_LAYOUT_REFERENCE) ne ""} {
    set layout_file $::env(CHECK_LAYOUT_REFERENCE)
    set layout_rules {reference_outline reference_macros reference_pins reference_supply_pins}
    # A drop-in laid out again in its predecessor's outline keeps the die and
    # every pin, and may leave its rows and macro places out of the comparison.
    if {![info exists layout_reference_leaves_out]} {
        set layout_reference_leaves_out {}
    }
    foreach part $layout_reference_leaves_out {
        if {$part ni {rows macros}} {
            error "layout_reference_leaves_out names $part, not rows or macros"
        }
    }
    if {"macros" in $layout_reference_leaves_out} {
        set layout_rules [lsearch -all -inline -not $layout_rules reference_macros]
    }
    if {[llength $layout_reference_leaves_out]} {
        puts "NOTE reference $layout_file: [join $layout_reference_leaves_out { and }] left out by the settings"
    }
    set mismatches [dict create]
    foreach name $layout_rules {
        dict set mismatches $name {}
    }
    proc mismatch {rules message} {
        foreach name $rules {
            dict lappend ::mismatches $name $message
        }
    }

    set layout_text ""
    if {[catch {
        set channel [open $layout_file]
        set layout_text [read $channel]
        close $channel
    } message]} {
        mismatch $layout_rules "cannot read $layout_file: $message"
    }
    set layout_lines [split $layout_text \n]

    # units
    # Reference distances are scaled to database units, which must be a
    # whole multiple of the DEF units.
    set dbu [$block getDbUnitsPerMicron]
    set layout_scale 0
    set statements [lsearch -all -inline -regexp $layout_lines {^\s*UNITS\M}]
    if {[llength $statements] == 1
            && [regexp {^\s*UNITS DISTANCE MICRONS ([1-9][0-9]*) ;\s*$} [lindex $statements 0] -> units]
            && $dbu % $units == 0} {
        set layout_scale [expr {$dbu / $units}]
    } else {
        mismatch $layout_rules "units not read from [llength $statements] UNITS statements at $dbu per um"
    }

    proc layout_dbu {value} {
        if {![regexp {^-?[0-9]+$} $value]} {
            error "$value is not a distance"
        }
        scan $value %d number
        return [expr {$number * $::layout_scale}]
    }

    # Reads "( x y )" at the front of a token list, and returns the point
    # followed by the tokens left.
    proc layout_point {tokens} {
        lassign $tokens open x y close
        if {$open ne "(" || $close ne ")"} {
            error "no point at \"[lrange $tokens 0 3]\""
        }
        return [list [layout_dbu $x] [layout_dbu $y] [lrange $tokens 4 end]]
    }

    # The statements of a section, as token lists. The section must occur
    # once, and hold as many statements as its header declares, at least one.
    proc section_statements {text section} {
        set headers [regexp -all -inline -line -indices "^\\s*$section (0|\[1-9\]\[0-9\]*) ;\\s*\$" $text]
        set footers [regexp -all -inline -line -indices "^\\s*END $section\\s*\$" $text]
        if {[llength $headers] != 2 || [llength $footers] != 1} {
            error "[expr {[llength $headers] / 2}] $section headers and [llength $footers] ends"
        }
        lassign $headers header count_range
        lassign $footers footer
        set declared [string range $text {*}$count_range]
        if {[lindex $footer 0] < [lindex $header 1]} {
            error "END $section comes before the header"
        }
        set statements {}
        set statement {}
        foreach token [regexp -all -inline {\S+} [string range $text [lindex $header 1]+1 [lindex $footer 0]-1]] {
            if {$token eq ";"} {
                lappend statements $statement
                set statement {}
            } else {
                lappend statement $token
            }
        }
        if {[llength $statement]} {
            error "$section ends inside the statement \"[lrange $statement 0 5]\""
        }
        if {![string is digit -strict $declared] || [llength $statements] != $declared} {
            error "$section declares $declared entries and holds [llength $statements]"
        }
        if {![llength $statements]} {
            error "$section holds no entries"
        }
        return $statements
    }

    # The value after a keyword must be a plain token.
    proc attribute_value {attributes keyword} {
        set value [lindex $attributes 0]
        if {$value eq "" || $value in {+ ( ) ;}} {
            error "+ $keyword has no value"
        }
        return $value
    }

    proc differences {checked reference {describe ""}} {
        set found {}
        foreach name [lsort -unique [concat [dict keys $checked] [dict keys $reference]]] {
            if {![dict exists $checked $name]} {
                lappend found "$name missing"
            } elseif {![dict exists $reference $name]} {
                lappend found "$name not in the reference"
            } elseif {[dict get $checked $name] eq [dict get $reference $name]} {
                continue
            } elseif {$describe eq ""} {
                lappend found "$name {[dict get $checked $name]}, reference {[dict get $reference $name]}"
            } else {
                lappend found "$name [$describe [dict get $checked $name] [dict get $reference $name]]"
            }
        }
        return $found
    }

    proc enclose {extent box} {
        if {![llength $extent]} {
            return $box
        }
        lassign $extent llx lly urx ury
        lassign $box box_llx box_lly box_urx box_ury
        return [list [expr {min($llx, $box_llx)}] [expr {min($lly, $box_lly)}] \
            [expr {max($urx, $box_urx)}] [expr {max($ury, $box_ury)}]]
    }

    # die area
    set die_box [$block getDieArea]
    set checked_die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set statements [lsearch -all -inline -regexp $layout_lines {^\s*DIEAREA\M}]
    if {[llength $statements] != 1} {
        mismatch reference_outline "[llength $statements] DIEAREA statements"
    } elseif {[catch {
        set tokens [lrange [regexp -all -inline {\S+} [lindex $statements 0]] 1 end]
        lassign [layout_point $tokens] first_x first_y tokens
        lassign [layout_point $tokens] second_x second_y tokens
        if {[llength $tokens] != 1 || [lindex $tokens 0] ne ";"} {
            error "more than two points or no closing ;"
        }
        set layout_die [list $first_x $first_y $second_x $second_y]
    } message]} {
        mismatch reference_outline "DIEAREA not read: $message"
    } elseif {$checked_die ne $layout_die} {
        mismatch reference_outline "die $checked_die, reference $layout_die"
    }

    # rows
    set site_sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach site [$lib getSites] {
            dict set site_sizes [$site getName] [list [$site getWidth] [$site getHeight]]
        }
    }
    set checked_extent {}
    set checked_sites {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set checked_extent [enclose $checked_extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        lappend checked_sites [[$row getSite] getName]
    }
    set layout_extent {}
    set layout_sites {}
    foreach statement [lsearch -all -inline -regexp $layout_lines {^\s*ROW\M}] {
        if {[catch {
            if {![regexp {^\s*ROW \S+ (\S+) (\S+) (\S+) (N|S|FN|FS) DO ([1-9][0-9]*) BY ([1-9][0-9]*) STEP (\S+) (\S+) ;\s*$} \
                    $statement -> site x y orient columns rows step_x step_y]} {
                error "not a row of unrotated sites with DO, BY and STEP"
            }
            if {![dict exists $site_sizes $site]} {
                error "site $site is in no library read"
            }
            lassign [dict get $site_sizes $site] width height
            set x [layout_dbu $x]
            set y [layout_dbu $y]
            set box [list $x $y [expr {$x + ($columns - 1) * [layout_dbu $step_x] + $width}] \
                [expr {$y + ($rows - 1) * [layout_dbu $step_y] + $height}]]
            set layout_extent [enclose $layout_extent $box]
            lappend layout_sites $site
        } message]} {
            mismatch reference_outline "row not read ($message): [string trim $statement]"
        }
    }
    if {![llength $layout_sites]} {
        mismatch reference_outline "the reference holds no rows"
    }
    if {"rows" ni $layout_reference_leaves_out && ([llength $checked_sites] != [llength $layout_sites]
            || $checked_extent ne $layout_extent || [lsort -unique $checked_sites] ne [lsort -unique $layout_sites])} {
        mismatch reference_outline "[llength $checked_sites] rows of [lsort -unique $checked_sites] over $checked_extent,\
            reference [llength $layout_sites] of [lsort -unique $layout_sites] over $layout_extent"
    }

    # macros
    set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set block_masters [dict create]
    set layout_macros [dict create]
    if {[catch {
        foreach statement [section_statements $layout_text COMPONENTS] {
            set attributes [lassign $statement dash name master]
            if {$dash ne "-" || $master eq ""} {
                error "\"[lrange $statement 0 5]\" is not a component"
            }
            if {![dict exists $block_masters $master]} {
                set found [[ord::get_db] findMaster $master]
                if {$found eq "NULL"} {
                    error "master $master of $name is in no library read"
                }
                dict set block_masters $master [$found isBlock]
            }
            set place unplaced
            while {[llength $attributes]} {
                set attributes [lassign $attributes plus keyword]
                if {$plus ne "+"} {
                    error "$name has \"$plus\" where an attribute begins"
                }
                switch -- $keyword {
                    PLACED - FIXED - COVER {
                        lassign [layout_point $attributes] x y attributes
                        set attributes [lassign $attributes orient]
                        if {![dict exists $orientations $orient]} {
                            error "$name has the orientation \"$orient\""
                        }
                        set place [list $x $y [dict get $orientations $orient]]
                    }
                    UNPLACED {}
                    SOURCE - WEIGHT - REGION - EEQMASTER - MASKSHIFT {
                        attribute_value $attributes $keyword
                        set attributes [lrange $attributes 1 end]
                    }
                    default {
                        error "$name has + $keyword, which is not read"
                    }
                }
            }
            if {[dict get $block_masters $master]} {
                dict set layout_macros $name [list $master {*}$place]
            }
        }
    } message]} {
        mismatch reference_macros "COMPONENTS not read: $message"
    } elseif {![dict size $layout_macros]} {
        mismatch reference_macros "the reference holds no macros"
    }
    set checked_macros [dict create]
    foreach inst $macros {
        set place unplaced
        if {[$inst isPlaced]} {
            set place [list {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set checked_macros [$inst getName] [list [[$inst getMaster] getName] {*}$place]
    }
    foreach difference [differences $checked_macros $layout_macros] {
        mismatch reference_macros $difference
    }

    # pins
    # Every port is kept as its shapes in absolute coordinates. Only pins
    # placed upright are read, which is how the flow writes them.
    proc pin_port {name shapes origin} {
        if {![llength $shapes] || ![llength $origin]} {
            error "$name has a port without shapes or without a place"
        }
        lassign $origin x y
        return [lsort [lmap shape $shapes {
            lassign $shape layer first_x first_y second_x second_y
            list $layer [expr {$x + min($first_x, $second_x)}] [expr {$y + min($first_y, $second_y)}] \
                [expr {$x + max($first_x, $second_x)}] [expr {$y + max($first_y, $second_y)}]
        }]]
    }

    set layout_signal_pins [dict create]
    set layout_supply_pins [dict create]
    if {[catch {
        foreach statement [section_statements $layout_text PINS] {
            set attributes [lassign $statement dash name]
            if {$dash ne "-" || $name eq ""} {
                error "\"[lrange $statement 0 5]\" is not a pin"
            }
            set direction none
            set use SIGNAL
            set ports {}
            set shapes {}
            set origin {}
            while {[llength $attributes]} {
                set attributes [lassign $attributes plus keyword]
                if {$plus ne "+"} {
                    error "$name has \"$plus\" where an attribute begins"
                }
                switch -- $keyword {
                    NET - DIRECTION - USE - SUPPLYSENSITIVITY - GROUNDSENSITIVITY {
                        set value [attribute_value $attributes $keyword]
                        set attributes [lrange $attributes 1 end]
                        switch -- $keyword {
                            DIRECTION { set direction $value }
                            USE { set use $value }
                        }
                    }
                    SPECIAL {}
                    PORT {
                        if {[llength $shapes] || [llength $origin]} {
                            lappend ports [pin_port $name $shapes $origin]
                        }
                        set shapes {}
                        set origin {}
                    }
                    LAYER {
                        set layer [attribute_value $attributes $keyword]
                        lassign [layout_point [lrange $attributes 1 end]] first_x first_y attributes
                        lassign [layout_point $attributes] second_x second_y attributes
                        lappend shapes [list $layer $first_x $first_y $second_x $second_y]
                    }
                    PLACED - FIXED - COVER {
                        lassign [layout_point $attributes] x y attributes
                        set attributes [lassign $attributes orient]
                        if {$orient ne "N"} {
                            error "$name is placed $orient"
                        }
                        set origin [list $x $y]
                    }
                    default {
                        error "$name has + $keyword, which is not read"
                    }
                }
            }
            lappend ports [pin_port $name $shapes $origin]
            if {$use in {POWER GROUND}} {
                dict set layout_supply_pins $name [lsort $ports]
            } else {
                dict set layout_signal_pins $name [list $direction [lsort $ports]]
            }
        }
    } message]} {
        mismatch {reference_pins reference_supply_pins} "PINS not read: $message"
    }
    if {![dict size $layout_signal_pins]} {
        mismatch reference_pins "the reference holds no signal pins"
    }
    if {![dict size $layout_supply_pins]} {
        mismatch reference_supply_pins "the reference holds no supply pins"
    }

    set checked_signal_pins [dict create]
    set checked_supply_pins [dict create]
    foreach bterm [$block getBTerms] {
        set ports [lsort [lmap bpin [$bterm getBPins] {
            lsort [lmap box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
        }]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set checked_supply_pins [$bterm getName] $ports
        } else {
            dict set checked_signal_pins [$bterm getName] [list [$bterm getIoType] $ports]
        }
    }
    foreach difference [differences $checked_signal_pins $layout_signal_pins] {
        mismatch reference_pins $difference
    }
    # A supply pin holds every strap, so only the shapes that differ are named.
    proc strap_changes {checked reference} {
        set checked_shapes [concat {*}$checked]
        set layout_shapes [concat {*}$reference]
        set added [lmap shape $checked_shapes { expr {$shape in $layout_shapes ? [continue] : $shape} }]
        set dropped [lmap shape $layout_shapes { expr {$shape in $checked_shapes ? [continue] : $shape} }]
        return "with [llength $checked] ports of [llength $checked_shapes] shapes, reference [llength $reference]\
            of [llength $layout_shapes], [llength $added] shapes not in the reference such as {[lindex $added 0]},\
            [llength $dropped] missing such as {[lindex $dropped 0]}"
    }
    foreach difference [differences $checked_supply_pins $layout_supply_pins strap_changes] {
        mismatch reference_supply_pins $difference
    }

    puts [format "NOTE reference %s: %d rows, %d macros, %d signal pins, %d supply pins" $layout_file \
        [llength $layout_sites] [dict size $layout_macros] [dict size $layout_signal_pins] [dict size $layout_supply_pins]]
    foreach name $layout_rules {
        set found [dict get $mismatches $name]
        rule $name [expr {![llength $found]}] \
            "[llength $found] differences (database units), such as [join [lrange $found 0 2] {; }]"
    }
}

# scan chains
if {$stage ne "floorplan"} {
    set lib_dir $platform_dir/lib/NLDM
    foreach flavour $vt_flavours {
        foreach file [list SEQ_${flavour}_${corner}_nldm_220123.lib INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz AO_${flavour}_${corner}_nldm_211120.lib.gz \
                OA_${flavour}_${corner}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$file
        }
    }
    foreach macro $macro_cells {
        read_liberty $lib_dir/$macro.lib
    }
    read_sdc constraints/polar_tx_func.sdc

    proc passes_through {inst} {
        regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
    }

    # The scan pins and output port reached from a net, through buffers.
    proc chain_loads {net} {
        set found {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[passes_through $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        return $found
    }

    proc clock_of {inst} {
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        return [lsort [lmap clock $clocks { get_name $clock }]]
    }

    # Spare flops stand off the chains, where a caller names them.
    set off_chain ""
    if {[info exists ::env(CHECK_OFF_CHAIN)]} {
        set off_chain $::env(CHECK_OFF_CHAIN)
    }
    set scan_flops {}
    set plain_flops {}
    set spare_flops 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$off_chain ne "" && [string match $off_chain [$inst getName]]} {
            incr spare_flops
            continue
        }
        if {[string match SDFH* $name]} {
            dict set scan_flops [$inst getName] 0
        } elseif {[string match DFF* $name] || [string match SDFL* $name]} {
            lappend plain_flops [$inst getName]
        }
    }
    if {$off_chain ne ""} {
        puts "NOTE $spare_flops flops named $off_chain left off the chains"
    }
    rule all_flops_scan [expr {![llength $plain_flops]}] "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"

    set chain_count 0
    set problems {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        incr chain_count
        set domains {}
        set last ""
        set length 0
        while 1 {
            set loads [chain_loads $net]
            set flops [lsearch -all -inline -not -glob $loads scan_out*]
            set outputs [lsearch -all -inline -glob $loads scan_out*]
            if {[llength $flops] + [llength $outputs] != 1} {
                lappend problems "chain $index branches or stops after [llength $domains] flops"
                break
            }
            if {[llength $outputs]} {
                if {[lindex $outputs 0] ne "scan_out\[$index\]"} {
                    lappend problems "chain $index ends on [lindex $outputs 0]"
                }
                break
            }
            set inst [lindex $flops 0]
            if {[dict get $scan_flops [$inst getName]]} {
                lappend problems "[$inst getName] is in two chains"
                break
            }
            dict set scan_flops [$inst getName] 1
            lappend domains {*}[clock_of $inst]
            set last [$inst getName]
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1} {
            lappend problems "chain $index spans the clocks $domains"
        }
        if {[string match *.first_stage* $last]} {
            lappend problems "chain $index ends on the synchronizer stage $last"
        }
        puts "NOTE chain $index: $length flops on $domains"
    }
    set missing [dict keys [dict filter $scan_flops value 0]]
    rule scan_chains [expr {$chain_count == $scan_chain_count && ![llength $problems] && ![llength $missing]}] \
        "$chain_count chains, [llength $missing] flops in none, [lindex $problems 0]"

    # scan_en reaches every SE upright, through buffers and inverter pairs
    set enable_net [[$block findBTerm scan_en] getNet]
    set nets [list [list $enable_net 0]]
    set enabled {}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
                dict set enabled [$inst getName] 1
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set flip [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    set unenabled [lmap name [dict keys $scan_flops] { expr {[dict exists $enabled $name] ? [continue] : $name} }]
    rule scan_enable [expr {![llength $unenabled]}] "[llength $unenabled] scan flops without scan_en, such as [lindex $unenabled 0]"
}

if {$failures} {
    puts "floorplan check: $failures rules fail on $def_file"
    exit 1
}
puts "floorplan check: every rule holds on $def_file"

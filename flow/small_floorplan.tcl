# Floorplan of the 3:2 slot: outline, macros, rows and taps, pins, power
# grid, scan swap

set stage_input 1_synth.v
source flow/setup.tcl
source flow/scan.tcl

proc microns {dbu} {
    return [$::block dbuToMicrons $dbu]
}

proc snap {value grid {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# cell area with scan twins
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set twin_names {}
foreach {flop scan} $scan_flop_pairs {
    foreach tag $flavour_tags {
        dict set twin_names ${flop}_ASAP7_75t_$tag ${scan}_ASAP7_75t_$tag
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin_names [$master getName]]} {
        set master [$db findMaster [dict get $twin_names [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# outline
set core_llx $core_side_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
if {abs($die_width - $core_width - 2 * $core_side_margin) > 1e-6
        || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
    error "the outline settings disagree"
}
puts [format "floorplan: %d cells of %.1f um2 with scan twins, macros %.1f um2" $cell_count $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2, %.4f:1), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by instance
set store {}
set lines {}
set captures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    switch -glob [$inst getName] {
        u_in.*u_macro { lappend store $inst }
        u_align.*u_macro { lappend lines $inst }
        u_cap.*u_macro { lappend captures $inst }
        default { error "macro [$inst getName] of no known kind" }
    }
}
if {[llength $store] != 1 || [llength $lines] != 2 || [llength $captures] != 4} {
    error "expected 1 input store, 2 delay lines and 4 capture memories"
}
set captures [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures]
set lines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lines]
if {[string match *phase* [[lindex $lines 0] getName]]} {
    set lines [lreverse $lines]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Every macro pin lies on M4 on the macro's left edge, so R0 faces the pins
# west and MY faces them east. A macro's y is a multiple of the M4 pitch,
# which puts its pins on the tracks.
set m4_pitch 0.048
set placed {}
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    dict set ::placed [$inst getName] [list $x $y $orient]
}
proc on_site {x} {
    return [expr {$::core_llx + ceil(($x - $::core_llx) / $::site_width - 1e-9) * $::site_width}]
}
proc on_site_down {x} {
    return [expr {$::core_llx + floor(($x - $::core_llx) / $::site_width + 1e-9) * $::site_width}]
}

lassign [macro_size $store] store_width store_height
lassign [macro_size [lindex $captures 0]] capture_width capture_height
lassign [macro_size [lindex $lines 0]] line_width line_height
set soft_boxes {}

# shortest row piece
# The row cut snaps each halo edge outward to the site grid and keeps a piece
# only if it is two sites longer than the minimum row length. Release 3.0
# measured gaps on the macro coordinates against the minimum alone, which
# passed a 14.04 um piece that the cut dropped.
if {![info exists row_piece_measure]} {
    set row_piece_measure macros
}
set cut_minimum [expr {$min_row_length + 2 * $site_width}]
set channel_rule [snap [expr {max($capture_channel, $min_row_length + 2 * $macro_halo + 1.0)}] $site_width]

# capture row
# Two facing pairs, back to back, flush with the north edge and centred, so
# that a row piece is left at both ends for the front-end and DCO bands.
set capture_y [snap_down [expr {$core_ury - $capture_height}] $m4_pitch]
set row_width [expr {4 * $capture_width + 2 * $channel_rule + $macro_spacing + $site_width}]
set capture_x [on_site_down [expr {$core_llx + ($core_width - $row_width) / 2}]]
set x $capture_x
foreach inst $captures orient {MY R0 MY R0} {
    put_macro $inst $x $capture_y $orient
    set x [expr {$x + $capture_width}]
    if {$orient eq "MY"} {
        lappend soft_boxes [list $x $capture_y [expr {$x + $pin_channel_depth}] [expr {$capture_y + $capture_height}]]
        lappend soft_boxes [list [expr {$x + $channel_rule - $pin_channel_depth}] $capture_y \
            [expr {$x + $channel_rule}] [expr {$capture_y + $capture_height}]]
        set x [expr {$x + $channel_rule}]
    } else {
        set x [on_site [expr {$x + $macro_spacing}]]
    }
}
set row_end [expr {$x - $macro_spacing}]
puts [format "floorplan: capture row from x %.2f to %.2f at y %.2f, channels %.2f um" \
    $capture_x $row_end $capture_y $channel_rule]

# input store in the south-west corner, pins east
set south_y [expr {ceil($core_lly / $m4_pitch - 1e-9) * $m4_pitch}]
put_macro $store $core_llx $south_y MY
set store_strip_end [expr {$core_llx + $store_width + $pin_channel_depth}]
lappend soft_boxes [list [expr {$core_llx + $store_width}] $south_y $store_strip_end [expr {$south_y + $store_height}]]

# delay lines side by side in the south band, pins west toward the CORDIC,
# a channel between them so that the phase line's pins face rows
if {$small_arrangement eq "east"} {
    set phase_x [on_site_down [expr {$core_urx - $min_row_length - $macro_halo - $line_width}]]
} elseif {$small_arrangement eq "rows"} {
    set piece [expr {ceil($cut_minimum / $site_width - 1e-9) * $site_width}]
    # a trial of the cut may ask for another piece, in sites
    if {[info exists east_piece_sites]} {
        set piece [expr {$east_piece_sites * $site_width}]
    }
    set phase_x [on_site_down [expr {$core_urx - $piece - $macro_halo - $line_width}]]
} elseif {$small_arrangement eq "flush"} {
    set phase_x [on_site_down [expr {$core_urx - $macro_halo - $line_width}]]
} elseif {$small_arrangement eq "middle"} {
    set span [expr {$pin_channel_depth + 2 * $line_width + $channel_rule + $macro_halo}]
    set left [expr {$store_strip_end + ($core_urx - $store_strip_end - $span) / 2}]
    set phase_x [on_site_down [expr {$left + $span - $macro_halo - $line_width}]]
} else {
    error "unknown arrangement $small_arrangement"
}
set amp_x [on_site_down [expr {$phase_x - $channel_rule - $line_width}]]
put_macro [lindex $lines 0] $amp_x $south_y R0
put_macro [lindex $lines 1] $phase_x $south_y R0
foreach inst $lines {
    lassign [dict get $placed [$inst getName]] x y
    lappend soft_boxes [list [expr {$x - $pin_channel_depth}] $y $x [expr {$y + $line_height}]]
}
puts [format "floorplan: %s delay lines at x %.2f and %.2f, input store at x %.2f" \
    $small_arrangement $amp_x $phase_x $core_llx]

# macro legality
set boxes {}
foreach inst [concat $store $lines $captures] {
    set box [$inst getBBox]
    set llx [microns [$box xMin]]
    set lly [microns [$box yMin]]
    set urx [microns [$box xMax]]
    set ury [microns [$box yMax]]
    if {$llx < $core_llx - 1e-6 || $lly < $core_lly - 1e-6 || $urx > $core_urx + 1e-6 || $ury > $core_ury + 1e-6} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ne [lindex [dict get $placed [$inst getName]] 2]} {
        error "macro [$inst getName] is [$inst getOrient]"
    }
    foreach other $boxes {
        lassign $other name ollx olly ourx oury
        if {$llx < $ourx - 1e-6 && $ollx < $urx - 1e-6 && $lly < $oury - 1e-6 && $olly < $ury - 1e-6} {
            error "macros [$inst getName] and $name overlap"
        }
    }
    lappend boxes [list [$inst getName] $llx $lly $urx $ury]
    $inst setPlacementStatus FIRM
}

# halo gaps
# Two halos side by side, or a halo and the core's edge, either touch or
# leave a row piece that gets taps, since a narrower gap is a wall that no
# buffer can cross.
proc gap_rule {left right what} {
    if {$::row_piece_measure eq "cut"} {
        set left [on_site [expr {$left - 1e-6}]]
        set right [on_site_down [expr {$right + 1e-6}]]
        set least $::cut_minimum
    } else {
        set least $::min_row_length
    }
    set gap [expr {$right - $left}]
    if {$gap > 1e-6 && $gap < $least - 1e-6} {
        error [format "%s leave %.3f um, under %.3f um" $what $gap $least]
    }
}
foreach first $boxes {
    lassign $first name_a allx ally aurx aury
    gap_rule $core_llx [expr {$allx - $macro_halo}] "the halo of $name_a and the west edge"
    gap_rule [expr {$aurx + $macro_halo}] $core_urx "the halo of $name_a and the east edge"
    foreach second $boxes {
        lassign $second name_b bllx blly burx bury
        if {$allx >= $bllx || $ally >= $bury + 2 * $macro_halo || $blly >= $aury + 2 * $macro_halo} {
            continue
        }
        gap_rule [expr {$aurx + $macro_halo}] [expr {$bllx - $macro_halo}] "the halos of $name_a and $name_b"
    }
}

# soft blockages in front of the macro pins
foreach box $soft_boxes {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
        [$block micronsToDbu $x1] [$block micronsToDbu $y1] \
        [$block micronsToDbu $x2] [$block micronsToDbu $y2]]
    $blockage setSoft
}

# rows, halos and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length

check_constraints
scan_swap

# placeable area and its centroid
# The placeable area is what the rows cover less the soft-blocked pin
# channels, counted on a 0.27 um grid.
set step 0.27
set placeable_points 0
set sum_x 0.0
set sum_y 0.0
foreach row [$block getRows] {
    lassign [list [microns [[$row getBBox] xMin]] [microns [[$row getBBox] yMin]] \
        [microns [[$row getBBox] xMax]]] x1 y x2
    set y [expr {$y + $step / 2}]
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {set x [expr {$x + $step}]} {
        set blocked 0
        foreach box $soft_boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr placeable_points
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
}
set placeable [expr {$placeable_points * $step * $step}]
set centroid_x [expr {$sum_x / $placeable_points}]
set centroid_y [expr {$sum_y / $placeable_points}]
puts [format "floorplan: placeable area %.1f um2, centroid at (%.2f, %.2f) um" $placeable $centroid_x $centroid_y]

# clock roots
# The three trees start in u_clkrst, which stands just north of the clk_tx
# pin. The pin takes the x of the placeable area's centroid, where the sinks
# gather, and moves along the south edge to the nearest place where neither
# the pin nor u_clkrst's box above it meets a macro, a halo or a pin strip,
# since the centroid can fall in front of the amplitude line.
set roots {}
foreach inst [$block getInsts] {
    if {[string match u_clkrst.* [$inst getName]]} {
        dict set roots [$inst getName] $inst
    }
}
set nets [list [[$block findBTerm clk_tx] getNet] [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $roots [$inst getName]] || [[$inst getMaster] isSequential]} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        dict set roots [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
# The box is twice as wide as tall and holds its cells at the fill that the
# settings give, since no other cell is placed in it.
set root_area 0.0
dict for {name inst} $roots {
    set master [$inst getMaster]
    set root_area [expr {$root_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set clock_root_height [expr {ceil(sqrt($root_area / $clock_root_fill / 2) / $row_height) * $row_height}]
set clock_root_width [expr {ceil(2 * $clock_root_height / $site_width) * $site_width}]
set root_y $core_lly
set obstacles {}
foreach box $boxes {
    lassign $box name llx lly urx ury
    lappend obstacles [list [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
        [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]]
}
set obstacles [concat $obstacles $soft_boxes]
proc root_clear {x} {
    set x1 [expr {$x - $::clock_root_width / 2}]
    set x2 [expr {$x + $::clock_root_width / 2}]
    set y2 [expr {$::root_y + $::clock_root_height}]
    if {$x1 < $::core_llx || $x2 > $::core_urx} {
        return 0
    }
    foreach box $::obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && 0.0 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}
# A drop-in for a released layout takes that layout's box and pin instead,
# since the centroid moves with the rows.
if {![info exists clock_root_box]} {
    set clock_root_box ""
}
set centroid_pin_x [snap $centroid_x 0.384]
set clock_x ""
if {$clock_root_box ne ""} {
    lassign $clock_root_box box_llx box_lly box_urx box_ury
    set clock_x [expr {($box_llx + $box_urx) / 2}]
    if {abs($box_urx - $box_llx - $clock_root_width) > 1e-3 || abs($box_ury - $box_lly - $clock_root_height) > 1e-3} {
        error [format "the clock root box is %.3f x %.3f um, the root cells ask for %.3f x %.3f um" \
            [expr {$box_urx - $box_llx}] [expr {$box_ury - $box_lly}] $clock_root_width $clock_root_height]
    }
    if {abs($box_lly - $root_y) > 1e-3 || ![root_clear $clock_x]} {
        error "the clock root box $clock_root_box meets a macro, a halo or a pin strip"
    }
}
for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$centroid_pin_x - $step * 0.384}] [expr {$centroid_pin_x + $step * 0.384}]] {
        if {$clock_x eq "" && [root_clear $x]} {
            set clock_x $x
        }
    }
    if {$clock_x ne ""} {
        break
    }
}
if {$clock_x eq ""} {
    error "no place on the south edge clears the clock root box"
}
if {$clock_root_box ne ""} {
    set root_box $clock_root_box
} else {
    set root_box [list [expr {$clock_x - $clock_root_width / 2}] $root_y \
        [expr {$clock_x + $clock_root_width / 2}] [expr {$root_y + $clock_root_height}]]
}
set region [odb::dbRegion_create $block clock_roots]
odb::dbBox_create $region {*}[lmap value $root_box { $block micronsToDbu $value }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region clock_roots]
dict for {name inst} $roots {
    $group addInst $inst
}
puts [format "floorplan: %d clock root cells of %.1f um2 in %.2f x %.2f um at x %.2f, %.2f um from the centroid's x" \
    [dict size $roots] $root_area $clock_root_width $clock_root_height $clock_x [expr {$clock_x - $centroid_x}]]

source flow/small_pins.tcl
source flow/compact_pdn.tcl

# checks
check_supply_pins
utl::teeStringBegin
check_power_grid -net VDD
check_power_grid -net VSS
set grid_messages [utl::teeStringEnd]
if {[regexp -line {^.*(nconnected|not connected).*$} $grid_messages found]} {
    error "power grid: $found"
}

# starting utilization and placeable fill
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set cell_only [expr {$placed_area - $macro_area}]
puts [format "floorplan: starting utilization %.2f%% without taps" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts [format "floorplan: placeable area %.1f um2, filled %.2f%% by %.1f um2 of cells" \
    $placeable [expr {100.0 * $cell_only / $placeable}] $cell_only]

save_stage 2_floorplan

# Floorplan: outline, macros, rows and taps, pins, power grid, scan swap

set stage_input 1_synth.v
source flow/setup.tcl
source flow/scan.tcl

proc microns {dbu} {
    return [$::block dbuToMicrons $dbu]
}

proc snap {value grid {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# cell area with scan twins
# Every flop is counted at the area of its SDFH twin, since the swap comes
# right after this stage sizes the core.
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
# The core is 3:2, wider than tall. Its height is a whole number of 2.16 um
# steps, where the rows and the M4 tracks of the macro pins meet, so the step
# is shared between the ratio and the utilization, each off by at most about
# 1.2%. The side margins are 1.5 times those at top and bottom, so the die is
# 3:2 as well.
# Once the outline is frozen, the settings give it and a changed netlist no
# longer moves it.
if {![info exists core_width]} {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $core_height_step]
    set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
}
set side_margin [snap [expr {$aspect_ratio * $core_margin}] $site_width]
set core_llx $side_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells of %.1f um2 with scan twins, macros %.1f um2" $cell_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.1f%% utilization, die %.3f x %.3f um" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by kind
set store {}
set lines {}
set captures {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend store $inst }
        fakeregfile_128x64 { lappend lines $inst }
        fakeram_256x64 { lappend captures $inst }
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

# Every fakeram and fakeregfile pin lies on M4 on the macro's left edge, so R0
# faces the pins west and MY faces them east. A macro's y is a multiple of the
# M4 pitch, which puts its pins on the tracks.
set m4_pitch 0.048
# A channel must leave a row piece of at least 14 um between the halos, after
# the end caps and the site grid, or it gets no tap and no rows.
set channel [expr {max($capture_channel, $min_row_length + 2 * $macro_halo + 1.0)}]
set channel [snap $channel $site_width]
set placed {}
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    dict set ::placed [$inst getName] [list $x $y $orient]
}

# input store at the west edge, pins east toward the resampler
lassign [macro_size $store] store_width store_height
set store_y [snap [expr {$core_lly + ($core_height - $store_height) / 2}] $m4_pitch]
put_macro $store $core_llx $store_y MY

# capture memories flush with the north edge in the east, in two facing pairs
lassign [macro_size [lindex $captures 0]] capture_width capture_height
set capture_y [expr {$core_ury - $capture_height}]
set row_width [expr {4 * $capture_width + 2 * $channel + $macro_spacing + $site_width}]
set capture_x [expr {$core_llx + floor(($core_urx - $row_width - $core_llx) / $site_width) * $site_width}]
set x $capture_x
foreach inst $captures orient {MY R0 MY R0} {
    put_macro $inst $x $capture_y $orient
    set x [expr {$x + $capture_width}]
    if {$orient eq "MY"} {
        set x [expr {$x + $channel}]
    } else {
        set x [expr {$site_width * ceil(($x + $macro_spacing - $core_llx) / $site_width) + $core_llx}]
    }
}
puts [format "floorplan: capture row %.2f um from x %.2f, channels %.2f um" \
    [expr {$x - $capture_x}] $capture_x $channel]

# delay lines side by side in the east third, pins west toward the CORDIC
lassign [macro_size [lindex $lines 0]] line_width line_height
set line_y [snap [expr {($core_lly + $capture_y - $macro_halo - $line_height) / 2}] $m4_pitch]
set least_room $channel
set line_x [expr {min($core_llx + 2.0 * $core_width / 3, $core_urx - $least_room - 2 * $line_width - $channel)}]
set line_x [expr {$core_llx + floor(($line_x - $core_llx) / $site_width) * $site_width}]
put_macro [lindex $lines 0] $line_x $line_y R0
put_macro [lindex $lines 1] [expr {$line_x + $line_width + $channel}] $line_y R0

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

# soft blockages in front of the macro pins
# They keep logic out of the pin channels during global placement, so that
# the router and the hold buffers of the macro inputs find room there later.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block \
        [$::block micronsToDbu $x1] [$::block micronsToDbu $y1] \
        [$::block micronsToDbu $x2] [$::block micronsToDbu $y2]]
    $blockage setSoft
}
soft_blockage [expr {$core_llx + $store_width}] $store_y \
    [expr {$core_llx + $store_width + $pin_channel_depth}] [expr {$store_y + $store_height}]
foreach inst $lines {
    lassign [dict get $placed [$inst getName]] x y
    soft_blockage [expr {$x - $pin_channel_depth}] $y $x [expr {$y + $line_height}]
}
foreach pair {0 2} {
    lassign [dict get $placed [[lindex $captures $pair] getName]] x
    soft_blockage [expr {$x + $capture_width}] $capture_y [expr {$x + $capture_width + $channel}] $core_ury
}

# rows, halos and taps
# Row pieces under 14 um beside a macro would get no tap, so tapcell drops
# them.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length

# The scan inputs are open until the chains are stitched, so the constraints
# are checked on the netlist as synthesized.
check_constraints
scan_swap

source flow/pins.tcl
source flow/pdn.tcl

# checks
check_supply_pins
utl::teeStringBegin
check_power_grid -net VDD
check_power_grid -net VSS
set grid_messages [utl::teeStringEnd]
if {[regexp -line {^.*(nconnected|not connected).*$} $grid_messages found]} {
    error "power grid: $found"
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "floorplan: starting utilization %.2f%% without taps" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

save_stage 2_floorplan

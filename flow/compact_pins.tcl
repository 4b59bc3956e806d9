# Pins of the 4:3 slot by interface, from the macro places and the outline

set pin_spacing 0.384
# The front-end band fits between the input store and the capture row only
# at five M4 tracks a pin.
set fe_pin_spacing 0.24

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique $names]
}

proc pin_band {edge names start end} {
    set region [format "%s:%.3f-%.3f" $edge $start $end]
    puts "pins: [llength $names] on $region"
    set_io_pin_constraint -pin_names $names -region $region
}

proc pin_band_around {edge names middle {spacing 0.384}} {
    set half [expr {[llength $names] * $spacing / 2}]
    pin_band $edge $names [expr {$middle - $half}] [expr {$middle + $half}]
}

# front end, west, between the input store and the capture row
# A derivative that keeps the pins of a released layout places each from
# that layout's pin table, and the bands below are left out.
if {$pin_table ne ""} {
    set table [open $pin_table]
    set placed {}
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line "\t"] name layer x y width height
        if {[$::block findBTerm $name] eq "NULL"} {
            error "pin table $pin_table names $name, which the netlist lacks"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        lappend placed $name
    }
    close $table
    set missing {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pin table $pin_table lacks [llength $missing] pins, such as [lindex $missing 0]"
    }
    puts "pins: [llength $placed] at the places of $pin_table"
    return
}

set fe_names [port_names {fe_data* fe_valid}]
set fe_length [expr {[llength $fe_names] * $fe_pin_spacing}]
if {$capture_arrangement eq "north"} {
    set fe_start [expr {$store_y + $store_height + $macro_halo}]
    set fe_end [expr {$fe_start + $fe_length}]
    set fe_room [expr {$capture_y - $macro_halo - $fe_start}]
} else {
    set fe_end [expr {$store_y - $macro_halo}]
    set fe_start [expr {$fe_end - $fe_length}]
    set fe_room [expr {$fe_end - $capture_y - $capture_height - $macro_halo}]
}
if {$fe_length > $fe_room} {
    error [format "front-end band of %.2f um in %.2f um" $fe_length $fe_room]
}
pin_band left $fe_names $fe_start $fe_end

# DCO interface and PA serializer, east, each pin at its 1.x place
set east_names [port_names {dco_* pa_*}]
if {[lsort [dict keys $serializer_pins]] ne $east_names} {
    error "the serializer pin table does not name the pa_* and dco_* ports"
}
dict for {name y} $serializer_pins {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.042}] $y] \
        -pin_size {0.084 0.024}
}
puts "pins: [dict size $serializer_pins] on right at their 1.x places"

# AXI4-Lite, north, from the west end of the core
set axi_names [port_names {s_axi_* aclk aresetn}]
pin_band top $axi_names $core_llx [expr {$core_llx + [llength $axi_names] * $pin_spacing}]

# clock, reset and test, south
# clk_tx stands right below u_clkrst.
set middle $clock_x
pin_band_around bottom clk_tx $middle
pin_band_around bottom tx_rst_n [expr {$middle - 2 * $pin_spacing}]
set test_names [port_names {scan_*}]
set test_start [expr {$middle + 2 * $pin_spacing}]
pin_band bottom $test_names $test_start [expr {$test_start + [llength $test_names] * $pin_spacing}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

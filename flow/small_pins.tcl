# Pins of the 3:2 slot by interface, from the macro places and the outline

set pin_spacing 0.384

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

# pins of a released layout
# A drop-in places every signal pin from the released layout's pin table and
# leaves out the bands below.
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
        if {$name eq "clk_tx" && abs($x - $clock_x) > $pin_spacing / 2} {
            error "clk_tx at x $x in the pin table, more than half a pin pitch from the clock root box's middle at x $clock_x"
        }
    }
    close $table
    set missing [lmap bterm [$::block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed ? [continue] : [$bterm getName]}
    }]
    if {[llength $missing]} {
        error "pin table $pin_table lacks [llength $missing] pins, such as [lindex $missing 0]"
    }
    puts "pins: [llength $placed] at the places of $pin_table"
    return
}

# front end, west, above the input store
set fe_names [port_names {fe_data* fe_valid}]
set fe_start [expr {$south_y + $store_height + $macro_halo}]
set fe_end [expr {$fe_start + [llength $fe_names] * $fe_pin_spacing}]
if {$fe_end > $core_ury} {
    error [format "front-end band ends at %.2f um, above the core" $fe_end]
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

# AXI4-Lite, north, from the west end of the core over the west capture pair
set axi_names [port_names {s_axi_* aclk aresetn}]
pin_band top $axi_names $core_llx [expr {$core_llx + [llength $axi_names] * $pin_spacing}]

# clock, reset and test, south
# clk_tx stands right below u_clkrst, tx_rst_n west of it and the test pins
# east of it.
set half_pin [expr {$pin_spacing / 2}]
pin_band bottom clk_tx [expr {$clock_x - $half_pin}] [expr {$clock_x + $half_pin}]
pin_band bottom tx_rst_n [expr {$clock_x - 2 * $pin_spacing - $half_pin}] [expr {$clock_x - 2 * $pin_spacing + $half_pin}]
set test_names [port_names {scan_*}]
set test_start [expr {$clock_x + 2 * $pin_spacing}]
pin_band bottom $test_names $test_start [expr {$test_start + [llength $test_names] * $pin_spacing}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

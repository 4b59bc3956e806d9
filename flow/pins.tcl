# Pins by interface, from the macro places and the core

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

proc pin_band_around {edge names middle} {
    set half [expr {[llength $names] * $::pin_spacing / 2}]
    pin_band $edge $names [expr {$middle - $half}] [expr {$middle + $half}]
}

# front end, west, just north of the input store
set fe_names [port_names {fe_data* fe_valid}]
set store_top [expr {$store_y + $store_height + $macro_halo}]
pin_band left $fe_names $store_top [expr {$store_top + [llength $fe_names] * $pin_spacing}]

# DCO interface in the middle of the east edge, PA serializer below it
pin_band_around right [port_names {dco_*}] [expr {$die_height / 2}]
pin_band_around right [port_names {pa_*}] [expr {$die_height / 4}]

# AXI4-Lite, north, just west of the capture row
set axi_names [port_names {s_axi_* aclk aresetn}]
set axi_end [expr {$capture_x - $macro_halo}]
set axi_start [expr {max($core_llx, $axi_end - [llength $axi_names] * $pin_spacing)}]
pin_band top $axi_names $axi_start $axi_end

# clock, reset and test, south near the middle
# clk_tx takes the middle itself, right below u_clkrst.
set middle [expr {$die_width / 2}]
pin_band_around bottom clk_tx $middle
pin_band_around bottom tx_rst_n [expr {$middle - 2 * $pin_spacing}]
set test_names [port_names {scan_*}]
set test_start [expr {$middle + 2 * $pin_spacing}]
pin_band bottom $test_names $test_start [expr {$test_start + [llength $test_names] * $pin_spacing}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

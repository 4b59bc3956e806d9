# polar_tx block settings

set top polar_tx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![info exists build_dir]} {
    set build_dir build/polar_tx
}
if {![info exists threads]} {
    set threads 8
}

# libraries
# The first flavour gives the flops, clock gates and clock buffers.
set vt_flavours {LVT RVT SLVT}
set corner SS
set macro_cells {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set port_driver BUFx2_ASAP7_75t_R

# cells barred in every stage
# Flops without a scan twin are barred so that every register can be swapped
# to SDFH after the floorplan. The platform bars its *xp* and *x1p* sizes to
# ease pin access in the 7.5-track rows, and we follow it.
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# synthesis
# Scan flops come in by the swap after the floorplan, never from synthesis.
set synth_dont_use_cells {SDF*}

# floorplan
set core_utilization 0.54
set aspect_ratio 1.5
# outline frozen at RTL freeze, where 54% gave it
set core_width 131.112
set core_height 86.400
set core_margin 4.32
set row_height 0.27
set site_width 0.054
set core_height_step 2.16
set macro_halo 2.0
set min_row_length 14.0
set capture_channel 15.0
# Back-to-back capture memories keep the wide-metal spacing of their full M4
# obstructions apart.
set macro_spacing 0.072
set pin_channel_depth 6.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# A derivative that keeps a released layout's pins names its pin table here.
set pin_table ""

# power grid
set rail_width 0.018
set mesh_pitch 5.4
set strap_pitch 10.8

# scan
set scan_chain_count 8
set scan_flop_pairs {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# routing layers
set signal_layers M2-M7
set clock_layers M5-M7

# placement
set place_density 0.64
# No spare cells in the 1.0 flow: 1.2 adds them as an ECO.
set spare_script ""

# modes and corners from the clock tree on
set fast_corner FF
set mode_constraints {
    func constraints/polar_tx_func.sdc
    shift constraints/polar_tx_shift.sdc
}
# read after each mode's own
set mode_extra_constraints {}

# clock tree
# Clock buffers come from the first flavour. Wires of the tree are estimated
# on M5, where the trunks are routed, in place of the platform's figure for
# lower layers.
set clock_ports {clk_tx aclk scan_clk}
set clock_port_buffer BUFx4_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 40
set macro_clock_pins {clk wclk rclk}
# Each macro's clock buffer copies the nearest leaf buffer, unless a size is
# named here for its master.
set macro_clock_buffers {}
# size of a clock gate that drives macro clock buffers itself, none in 1.x
set macro_feed_gate ""
# Sizes of the clock gates in front of single macro clock pins, by the
# macro's master. A named master's gated pins take their gate in place of a
# buffer (flow/cts.tcl). None in 1.x and 2.0, whose macro pins have no gate.
set macro_clock_gates {}
set clock_rule_layers M5:M7

# balancing of exchanging groups
set balance_target 60.0
set balance_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set balance_rounds 6

# repair after the tree
set setup_margin 80.0
set hold_margin 16.0

# hand-off views
# guard (ps) by which every check of a timing model is made harder
set model_timer_guard 5.0

# routing
# Signals stay on M1 to M7, so the transceiver top owns M8 and M9.
set route_bottom_layer M2
set route_top_layer M7
set route_adjustment 0.25
set pin_column_reach 0.1
# The ECO stage mends spare inputs that the router reached through another
# input's pin (flow/tie_stubs.tcl). Off in 1.x and 2.0.
set tie_stub_repair 0
# Every flavour needs its own fillers, since each implant layer must be
# closed along the row.
set fill_cells {}
foreach tag [string map {SLVT SL LVT L RVT R} $vt_flavours] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# polar_tx boundary at the transceiver top, functional mode only (ps)

# The timing models of polar_tx count every arc from the clk_tx pin and carry
# no generated clock, so the top sees the ports on the divided clocks as paths
# of one clk_tx cycle. The divider phase is fixed by the reset release that
# the block shares with its neighbours: clk_half pulses first on R+3 and on
# every second edge after it, and clk_qtr on R+5, R+9 and on, where R is the
# first clk_tx edge at which tx_rst_n is sampled high. The top sets polar_tx_instances to the
# instance paths before it sources this file.

foreach instance $polar_tx_instances {
    # front end
    # The front end launches fe_* on a clk_qtr pulse and we capture them on
    # the next one, four clk_tx edges later.
    set_multicycle_path -setup 4 -to [get_pins $instance/fe_*]
    # Hold stays on the launch edge, as with clk_qtr inside the block.
    set_multicycle_path -hold 3 -to [get_pins $instance/fe_*]

    # DCO interface
    # We launch dco_* on a clk_half pulse and the DCO interface captures them
    # on the next one, two clk_tx edges later.
    set_multicycle_path -setup 2 -through [get_pins $instance/dco_*]
    # Hold stays on the launch edge, as with clk_half inside the block.
    set_multicycle_path -hold 1 -through [get_pins $instance/dco_*]
}

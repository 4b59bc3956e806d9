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

    # bus reset
    # aresetn is asynchronous and enters a two-flop synchronizer, so the top
    # bounds the wire to one aclk period and leaves hold out, as our sign-off
    # does. The model's aresetn arc holds no clock latency of ours and carries
    # the late aclk arrival at the register that our budgets count from, which
    # our sign-off keeps in the bound.
    set_max_delay 1808.4 -ignore_clock_latency -to [get_pins $instance/aresetn]
    # The synchronizer takes care of hold on the asynchronous bus reset.
    set_false_path -hold -to [get_pins $instance/aresetn]

    # scan chain ends
    # In function the chains carry no data, so the top bounds their ends to
    # one scan_clk period and leaves hold out, as our sign-off does. The model
    # writes the scan_in arcs in the same latency-free form as aresetn.
    set_max_delay 10000 -ignore_clock_latency -to [get_pins $instance/scan_in*]
    # Chain data never meets a functional capture, so hold is not checked.
    set_false_path -hold -to [get_pins $instance/scan_in*]
    # See the chain ends above: bounded to one scan_clk period in function.
    set_max_delay 10000 -ignore_clock_latency -through [get_pins $instance/scan_out*]
    # Chain data never meets a functional capture, so hold is not checked.
    set_false_path -hold -through [get_pins $instance/scan_out*]
}

# polar_tx functional mode (ps, fF)

# The flow sets clock_tree_built once the tree stands, and sign-off reads the
# file with it set. Before that the clocks are ideal.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk_tx
create_clock -name clk_tx -period 904.2 [get_ports clk_tx]
set_clock_uncertainty -setup 27.1 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

# clk_half
# The root gate in u_clkrst passes every second clk_tx pulse, which makes a
# divide-by-2 clock whose first pulse follows the reset release.
create_generated_clock -name clk_half -source [get_ports clk_tx] -edges {1 2 5} [get_pins u_clkrst.u_gate_half.u_icg/GCLK]
set_clock_uncertainty -setup 54.3 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# clk_qtr
# The root gate in u_clkrst passes every fourth clk_tx pulse, in step with
# clk_half.
create_generated_clock -name clk_qtr -source [get_ports clk_tx] -edges {1 2 9} [get_pins u_clkrst.u_gate_qtr.u_icg/GCLK]
set_clock_uncertainty -setup 108.5 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# aclk
create_clock -name aclk -period 1808.4 [get_ports aclk]
set_clock_uncertainty -setup 54.3 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# Function holds scan_mode low, so the test clock muxes pass clk_tx and aclk.
set_case_analysis 0 [get_ports scan_mode]
# Function holds scan_en low, so every clock gate follows its enable and every
# scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# The shift clock is held low in function.
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so they carry 10%. The pattern
# takes the masters of every release.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_* */fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_* */fakeram*}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl

# front end
set qtr_outside [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr_outside -max 1600 [get_ports {fe_data[*] fe_valid}]
set_input_delay {*}$qtr_outside -min 60 [get_ports {fe_data[*] fe_valid}]

# clock and reset
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -max 450 [get_ports tx_rst_n]
set_input_delay {*}$tx_outside -min 60 [get_ports tx_rst_n]

# PA serializer
set_output_delay {*}$tx_outside -max 360 [get_ports {pa_code[*] pa_valid}]
set_output_delay {*}$tx_outside -min 0 [get_ports {pa_code[*] pa_valid}]

# DCO interface
set half_outside [at_mean_arrival clk_half]
set_output_delay {*}$half_outside -max 900 [get_ports {dco_fword[*] dco_valid}]
set_output_delay {*}$half_outside -min 0 [get_ports {dco_fword[*] dco_valid}]

# AXI4-Lite
set axi_outside [at_mean_arrival aclk]
set_input_delay {*}$axi_outside -max 900 [get_ports -filter {direction == input} s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter {direction == input} s_axi_*]
set_output_delay {*}$axi_outside -max 900 [get_ports -filter {direction == output} s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter {direction == output} s_axi_*]

# bus reset
set_input_delay {*}$axi_outside -max 900 [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0 [get_ports aresetn]
# aresetn is asynchronous and enters a two-flop synchronizer, so only the wire
# to the first stage is bounded, to one aclk period.
set_max_delay 1808.4 -ignore_clock_latency -from [get_ports aresetn]
# The synchronizer takes care of hold on the asynchronous bus reset.
set_false_path -hold -from [get_ports aresetn]

# scan chain ends
# The chains carry data only under scan_clk in shift mode, where they are
# timed, so in function their ends get the bound of one shift period.
set_input_delay {*}$tx_outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tx_outside 0 [get_ports {scan_out[*]}]
# See the chain ends above: bounded to one scan_clk period in function.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# See the chain ends above: bounded to one scan_clk period in function.
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Chain data never meets a functional capture in this mode, so hold is not
# checked at the chain ends.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Chain data never meets a functional capture in this mode, so hold is not
# checked at the chain ends.
set_false_path -hold -to [get_ports {scan_out[*]}]

# aclk and the clk_tx group
# aclk is asynchronous to the clk_tx group. The settings and capture-read
# handshakes hold their data until the other side acknowledges, and the status
# flags enter two-flop synchronizers, so each path is bounded to one period of
# the capture clock and has no hold check.
set_max_delay 1808.4 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk_half]
# Settings and capture-read requests, bounded as above.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk_half]
# Acknowledges, capture read data and status flags from clk_half, bounded as
# above.
set_max_delay 1808.4 -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks aclk]
# Acknowledges, capture read data and status flags, no hold check as above.
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks aclk]
# The sticky store flags of u_in come from clk_qtr into their synchronizers.
set_max_delay 1808.4 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks aclk]
# Sticky store flags, no hold check as above.
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks aclk]

# polar_tx scan shift mode (ps, fF)

# The flow sets clock_tree_built once the tree stands, and sign-off reads the
# file with it set. Before that the clock is ideal.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# Shift holds scan_mode high, so both test clock muxes pass scan_clk to the
# clk_tx and aclk roots.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, so every clock gate is open and every scan flop
# takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while the chains shift.
set_case_analysis 0 [get_ports clk_tx]
# The functional clocks are held low while the chains shift.
set_case_analysis 0 [get_ports aclk]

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

# chain ends
# The tester and the top's scan wiring take up to 4 ns of the 10 ns shift
# period on each side, which leaves the chain ends 2 ns after uncertainty.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while shifting, so they get the same budget as the chain ends.
set functional_inputs [get_ports {fe_data[*] fe_valid tx_rst_n aresetn s_axi_*} -filter {direction == input}]
set functional_outputs [get_ports {pa_code[*] pa_valid dco_fword[*] dco_valid s_axi_*} -filter {direction == output}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

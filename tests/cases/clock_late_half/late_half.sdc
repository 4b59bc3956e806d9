# clk_half root gate made 300 ps slow, so its tree is late against the others
set_assigned_delay -cell -from [get_pins u_clkrst.u_gate_half.u_icg/CLK] -to [get_pins u_clkrst.u_gate_half.u_icg/GCLK] 300

# a clock-path slew limit that no tree can meet
set_max_transition 5 -clock_path [all_clocks]

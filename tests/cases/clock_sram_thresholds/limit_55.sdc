# A clock-path limit of 55 ps on the divided clocks, read after the mode's
# own limits. The 2.1 input store's SRAM clock pins read 46.5 ps at SS in
# their library's 20% to 80%, and 62.0 ps between 10% and 90%.
set_max_transition -clock_path 55 [get_clocks {clk_half clk_qtr}]

# clk_qtr to clk_half relaxed by a multicycle that gives no reason

set_multicycle_path 2 -setup -from [get_clocks clk_qtr] -to [get_clocks clk_half]

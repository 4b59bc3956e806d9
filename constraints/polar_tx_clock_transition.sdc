# polar_tx clock-path transition limit, from release 1.2 on
# (polar_tx specification, section Release 1.2)
#
# Read after the constraints of each mode. Every clock that the mode defines
# gets 10% of its period, in whole ps rounded down, and never more than
# 100 ps: 90 ps on clk_tx, 100 ps on clk_half, clk_qtr, aclk and scan_clk.
# No clock is named, because clk_tx exists only in func and scan_clk only in
# shift, and a constraint that matches nothing fails.
# Units: ps, as in the mode constraints.

foreach clock [all_clocks] {
    set limit [expr {min(100.0, floor(0.1 * [get_property $clock period]))}]
    set_max_transition $limit -clock_path $clock
}

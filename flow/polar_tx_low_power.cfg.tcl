# polar_tx_low_power settings (release 2.1), read after flow/polar_tx.cfg.tcl
# Release 2.1 keeps 2.0's outline, macro places, pins, grid, flow and
# settings, so 2.0's settings are read first and only what differs follows.
source flow/polar_tx_compact.cfg.tcl

# outline
# The packing adds about 70 um2 of cells, so the starting utilization and
# placeable fill are restated from 2.1's first synthesis, 58.67% and 52.76%
# (specification, section Release 2.1).
set start_utilization 0.587
set start_utilization_tolerance 0.01
set placeable_fill 0.528
set placeable_fill_tolerance 0.02

# pins
# Every signal pin stays at its 2.0 place, so the top only exchanges views.
set pin_table flow/polar_tx_compact_pins.tsv

# clock tree
# Every register-file clock pin has a clock gate of its own. The gate takes
# the place of the pin's 2.0 buffer, at the size named here for the macro's
# master. On the layout with ICGx8DC, ICGx4 gave 54.0 and 57.3 ps at the
# pins of the two masters at SS and ICGx5 45.3 and 48.5 ps, against the aim
# of 60 ps (scripts/gate_sizes.tcl). ICGx5 keeps 10 ps of that aim for a
# layout that moves.
set macro_clock_gates {
    fakeregfile_64x64 ICGx5_ASAP7_75t_SL
    fakeregfile_128x64 ICGx5_ASAP7_75t_SL
}

# spares
# With the pins at their 2.0 places, one of the three clusters that the plan
# counts to aclk by their row points lies among 19 clk_qtr and 5 aclk cells,
# and that cluster is also the roomiest for a second flop. Planned for four or
# five flops a domain, aclk kept three. The plan therefore asks for six, which
# gives each aclk cluster a second flop, and the rule stays four.
set spare_plan_min_flops 6

# routing
# On the first layout with the ICGx5 gates, the router reached one spare flop
# input (spare_c22_flop1/D) through the pin of a spare full adder's input on
# the same tie, so a metal fix could not cut that adder input alone.
set tie_stub_repair 1

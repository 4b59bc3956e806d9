# polar_tx_low_power settings (release 2.1), read after flow/polar_tx.cfg.tcl
# Release 2.1 keeps 2.0's outline, macro places, pins, grid, flow and
# settings, so 2.0's settings are read first and only what differs follows.
source flow/polar_tx_compact.cfg.tcl

# outline
# The packing adds cells, so the starting utilization and placeable fill are
# restated from 2.1's first synthesis (specification, section Release 2.1).
set start_utilization 0.58
set start_utilization_tolerance 0.01
set placeable_fill 0.51
set placeable_fill_tolerance 0.02

# clock tree
# Every register-file clock pin has a clock gate of its own. The gate takes
# the place of the pin's 2.0 buffer, at the size named here for the macro's
# master.
set macro_clock_gates {
    fakeregfile_64x64 ICGx8DC_ASAP7_75t_SL
    fakeregfile_128x64 ICGx8DC_ASAP7_75t_SL
}

# Release 3.0's settings with 3.1's fill limit on the routed layout. 3.0's
# routed layout holds its cells in rows that lack the south-east corner, and
# the floorplan check must fail it with routed_fill.
source flow/polar_tx_small.cfg.tcl
set routed_fill_limit 0.70

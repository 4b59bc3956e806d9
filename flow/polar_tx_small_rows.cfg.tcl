# polar_tx_small_rows settings (release 3.1), read after flow/polar_tx.cfg.tcl
# Release 3.1 is 3.0's netlist in 3.0's outline and pins, laid out again with
# rows in the south-east corner, so 3.0's settings come first.
source flow/polar_tx_small.cfg.tcl

# floorplan
# Every row piece is measured as the row cut builds it, from the halo edges
# snapped outward to the site grid, against the minimum row length plus two
# sites.
set row_piece_measure cut
set small_arrangement rows
set placeable_fill 0.571
set placeable_fill_tolerance 0.02
set routed_fill_limit 0.70

# pins
# Every signal pin, and clk_tx's clock root box, at 3.0's places, so the top
# takes the block with its boundary unchanged.
set pin_table flow/polar_tx_small_pins.tsv
set clock_root_box {52.029 1.080 58.563 4.320}
# The floorplan check compares the die, the pins and the supply pins with
# 3.0's floorplan; the rows and macro places change on purpose.
set layout_reference_leaves_out {rows macros}

# spares
# The plan counts clusters to a domain by the row points they serve, the
# layout by the cells nearest to their packed cells. With the corner's rows
# the plan gives clk_tx two clusters of three flops, and the one on the north
# edge over the last capture memory serves 67 points but is voted clk_half by
# its single nearby cell, which leaves clk_tx three flops. Asking for eight
# gives each clk_tx and aclk cluster four; the rule stays four.
set spare_plan_min_flops 8
# The cluster between clk_tx's root box and the amplitude line's pin strip
# was pushed into the strip by the legalizer on the 3.2 netlist, so the
# legalizer sees the halos and strips as closed.
set spare_legalize_closed 1

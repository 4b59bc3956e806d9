# polar_tx release 1.3 settings, read after flow/polar_tx.cfg.tcl

# start
# The fix starts from a copy of the 1.2 routed database in its own build
# folder, and applies the connections of the patch table.
set metal_start 0_release_1.2.odb
set metal_patch eco/metal/netlist_patch.tsv
set transition_constraints constraints/polar_tx_clock_transition.sdc

# Only the vias and metals from V1 to M7 may change, so the router works
# from M2 up and lands on the cells' M1 pins by V1 vias alone.
set metal_bottom_layer M2
set metal_top_layer M7

# clock sink comparison before the views
# Every 1.2 sink keeps its insertion within this figure (ps) at SS and FF
# in both modes.
set metal_clock_tolerance 1.0

# polar_tx release 1.3.2 settings, read after flow/polar_tx.cfg.tcl
source flow/polar_tx_metal.cfg.tcl

# start
# The fix starts from a copy of the 1.3 routed database in its own build
# folder.
set metal_start 0_release_1.3.odb
set metal_patch eco/metal_status/netlist_patch.tsv

# polar_tx release 1.1 ECO settings, read after flow/polar_tx.cfg.tcl

# start and patch
# The ECO starts from a copy of the 1.0 routed database, made in the ECO's
# build folder, and the patch that flow/eco_patch.py writes.
set eco_start 0_release_1.0.odb
set eco_patch_file eco_patch.txt

# placement
# New cells start at the mean place of the cells they connect to, over a
# few rounds so that chains of new gates spread between their ends, and are
# then legalized with every 1.0 cell locked.
set eco_place_rounds 8
set eco_tie_low TIELOx1_ASAP7_75t_L
set eco_tie_high TIEHIx1_ASAP7_75t_L


# scan
# New flops join the chains of their own clock domain, spread over them so
# that the longest chain grows least.
set eco_scan_pairs {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# Hold repair leaves the link from the last new flop of a chain into the
# next 1.0 flop alone, because that flop is held, so each such link gets a
# buffer when it is made. Its two flops hang on different leaves, and
# without the buffer the link kept only 7 ps of hold at FF.
set eco_hold_buffer BUFx2_ASAP7_75t_R

# clock
# A leaf net takes new sinks up to this share of its pins, so that the
# insertion of its 1.0 sinks moves little. The register-file gate feeds 47
# flops on four leaves and takes 16 new ones, which needs a third.
set eco_leaf_growth 0.35

# clock sink comparison before fill
# A 1.0 sink must keep its insertion within the first figure (ps) at SS and
# FF, and within the second where new sinks joined its leaf net. The clock
# wiring itself is kept exactly, but new wires beside it add coupling, which
# moved sinks on untouched leaves by up to 3.2 ps in run E4. The caps and
# skew limits are judged on the ECO layout by the clock report.
set eco_clock_tolerance 5.0
set eco_leaf_tolerance 10.0

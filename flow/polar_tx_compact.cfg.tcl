# polar_tx_compact settings (release 2.0), read after flow/polar_tx.cfg.tcl

# outline
# The slot's outline, fixed before the first layout run (derived in the
# implementation notes, section Release 2.0 outline). The core keeps 1.0's
# grid: its height is whole 2.16 um steps and its edges lie on the 0.108 um
# grid that the sites and the M1 and M3 tracks share.
set die_width 123.822
set die_height 92.88
set core_side_margin 2.70
set core_margin 1.08
set core_width 118.422
set core_height 90.72
unset core_utilization aspect_ratio

# The specification's outline figures, which the floorplan check holds: a
# 4:3 die within 1% of at most 11,900 um2, 58% starting utilization within a
# point, and the placeable area filled to 51% within two points by the
# floorplan's cells and to at most 70% once placed.
set die_aspect {4 3}
set die_aspect_tolerance 0.01
set die_area_limit 11900.0
set start_utilization 0.58
set start_utilization_tolerance 0.01
set placeable_fill 0.51
set placeable_fill_tolerance 0.02
set placed_fill_limit 0.70

# macros
# north: the capture row along the north edge, flush east, with the AXI pins
# above its west part; south: the capture row along the south edge, centred,
# with its facing pair's channel under the clock and test pins.
set capture_arrangement north

# clock roots
# share of the root box that u_clkrst's cells fill
set clock_root_fill 0.5

# pins
# The PA serializer abuts the east edge, so every pa_* and dco_* pin keeps
# its 1.x distance from the south-east corner: the places of the 1.0 layout
# (polar_tx integration notes, section Pin map), in um from the south edge.
set serializer_pins {
    pa_code[0]     21.324
    pa_code[1]     21.420
    pa_code[2]     21.516
    pa_code[3]     21.612
    pa_code[4]     21.708
    pa_code[5]     21.804
    pa_code[6]     21.900
    pa_code[7]     21.996
    pa_code[11]    22.092
    pa_code[8]     22.188
    pa_code[9]     22.284
    pa_valid       22.380
    pa_code[10]    22.764
    dco_fword[4]   43.788
    dco_fword[1]   43.884
    dco_valid      43.980
    dco_fword[2]   44.076
    dco_fword[15]  44.172
    dco_fword[3]   44.268
    dco_fword[0]   44.364
    dco_fword[5]   44.460
    dco_fword[12]  44.556
    dco_fword[6]   44.652
    dco_fword[11]  44.748
    dco_fword[13]  44.844
    dco_fword[16]  44.940
    dco_fword[14]  45.036
    dco_fword[7]   45.324
    dco_fword[8]   45.420
    dco_fword[17]  45.516
    dco_fword[10]  45.612
    dco_fword[9]   45.708
    dco_fword[18]  45.804
    dco_fword[19]  45.996
    dco_fword[22]  46.092
    dco_fword[21]  46.188
    dco_fword[23]  46.284
    dco_fword[20]  46.380
}

# clock tree
# The macros' clock buffers take the sizes that release 1.2 found for their
# load, since a copy of the nearest leaf buffer left the delay lines' clock
# pins at 122 ps against the 100 ps limit.
set macro_clock_buffers {
    fakeregfile_64x64 BUFx16f_ASAP7_75t_L
    fakeregfile_128x64 BUFx16f_ASAP7_75t_L
    fakeram_256x64 BUFx8_ASAP7_75t_L
}

# power grid
# M7 straps as near 10.8 um apart as a whole number of pitches across the
# core allows.
set strap_target_pitch 10.8

# placement
set place_density 0.72

# spares
set spare_script ""

# constraints read after each mode's own from the clock tree on
set mode_extra_constraints {constraints/polar_tx_clock_transition.sdc}

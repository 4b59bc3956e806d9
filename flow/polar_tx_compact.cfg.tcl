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
# The capture gate drives the four capture buffers along the whole north
# edge itself, which at its own size left 122 ps at their inputs at SS.
set macro_feed_gate ICGx8DC_ASAP7_75t_SL

# power grid
# M7 straps as near 10.8 um apart as a whole number of pitches across the
# core allows.
set strap_target_pitch 10.8

# placement
set place_density 0.72

# spares
# Spare clusters go in after detailed placement, by the rules of release 1.2.
set spare_script flow/compact_spares.tcl
# The mix is 1.2's: the 2.0 netlist leads with the same functions (full
# adders, inverters, AO32, OA332, AO332, OA22, AO21, OA21, XOR2, NOR2, MAJ).
set spare_gates {
    fa1 FAx1_ASAP7_75t_R
    fa2 FAx1_ASAP7_75t_R
    maj MAJx2_ASAP7_75t_R
    ao32 AO32x1_ASAP7_75t_R
    oa332 OA332x1_ASAP7_75t_R
    ao332 AO332x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    oa22 OA22x2_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nand3 NAND3x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    nor3 NOR3x1_ASAP7_75t_R
    xor2 XOR2x2_ASAP7_75t_R
    xnor2 XNOR2x2_ASAP7_75t_R
    inv_lvt INVx1_ASAP7_75t_L
    nand2_lvt NAND2x1_ASAP7_75t_L
    buf_lvt BUFx2_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24
set spare_reach 15.0
# The plan also covers points 1 um apart on every other row, and a cell can
# sit up to 0.57 um from the nearest point, so the plan keeps 0.6 um short.
set spare_plan_reach 14.4
set spare_site_step 1.0
set spare_centre_reach 12.0
set spare_cluster_range {20 40}
set spare_min_flops 4
set spare_domains {clk_tx clk_half clk_qtr aclk}
set spare_pin_keepout 6.0
set spare_leaf_gates {
    none
    u_clkrst.u_gate_tx.u_icg
    u_clkrst.u_gate_half.u_icg
    u_clkrst.u_gate_qtr.u_icg
    u_clkrst.u_gate_tx_dp.u_icg
    u_clkrst.u_gate_half_dp.u_icg
    u_clkrst.u_gate_qtr_dp.u_icg
}
# Only aclk may take spare flops above every gate. The ungated clk_tx net
# clocks the dividers, whose edges set the phase of the divided clocks.
set spare_ungated_domains {aclk}

# constraints read after each mode's own from the clock tree on
set mode_extra_constraints {constraints/polar_tx_clock_transition.sdc}

# hand-off views
# Without the guard the model read up to 6.1 ps more slack than sign-off
# (tx_rst_n setup in shift at SS), against 2.5 ps on 1.1, so the guard is
# 8 ps and the model check's limits rise with it.
set model_timer_guard 8.0

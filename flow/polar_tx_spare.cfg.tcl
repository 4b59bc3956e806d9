# polar_tx release 1.2 settings, read after flow/polar_tx.cfg.tcl

# start
# The ECO starts from a copy of the 1.1 routed database in its own build
# folder.
set spare_start 0_release_1.1.odb

# constraints
# Read after each mode's own file in this release only.
set transition_constraints constraints/polar_tx_clock_transition.sdc

# SRAM clock buffers
# Each buffer that drives SRAM clock pins takes the smallest size whose
# transition at its output and at the SRAM pins stays within the target at
# SS, func, on the 1.1 wiring. 60 ps is the slowest register clock pin of
# the 1.1 tree at SS, so the SRAMs see no slower edge than the flops do.
set macro_clock_buffer_sizes {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set macro_clock_slew 60.0

# spare clusters
# Cell counts of the 1.1 netlist give the mix, derived in the implementation
# notes: one of each listed function in RVT and a second full adder, an LVT
# inverter, NAND2 and buffer, and an LVT scan flop of the chains' kind.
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

# Three ties a cluster, for its 63 inputs, so that the three inputs of a
# full adder or a majority gate go to three different tie nets.
set spare_tie_fanout 24

# Every logic cell must have a whole cluster within 15 um, measured from its
# centre to the centre of the cluster's farthest cell. The centres are
# planned 3 um closer, for the cluster's own spread once packed into the
# free sites around its centre, and the plan keeps 10 nm short of the rule.
set spare_reach 15.0
set spare_plan_reach 14.99
set spare_centre_reach 12.0
set spare_cluster_range {20 40}
set spare_min_flops 4
set spare_domains {clk_tx clk_half clk_qtr aclk}

# Clusters keep out of the strip in front of each macro's pins, as deep as
# the floorplan's pin channels.
set spare_pin_keepout 6.0

# spare flop leaves
# A flop hangs on the nearest leaf of its domain whose latest 1.1 sink,
# with the late derate, stays this far under the cap, and each leaf takes
# one spare flop at most. The caps are judged again on the 1.2 layout.
set spare_insertion_cap {clk_tx 350 clk_half 420 clk_qtr 420}
set spare_leaf_guard 5.0

# Spare flops hang below the root and datapath gates of each clock, or on
# the ungated aclk tree, never behind the enable gate of the register file
# or the capture memories, whose pulses only those registers may take.
set spare_leaf_gates {
    none
    u_clkrst.u_gate_tx.u_icg
    u_clkrst.u_gate_half.u_icg
    u_clkrst.u_gate_qtr.u_icg
    u_clkrst.u_gate_tx_dp.u_icg
    u_clkrst.u_gate_half_dp.u_icg
    u_clkrst.u_gate_qtr_dp.u_icg
}

# clock sink comparison before fill
# A 1.1 sink keeps its insertion within the first figure (ps) at SS and FF,
# within the second where a spare flop joined its leaf. The SRAM clock pins
# of the resized buffers are listed with their change.
set spare_clock_tolerance 5.0
set spare_leaf_tolerance 10.0

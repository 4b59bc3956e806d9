# polar_tx_small settings (release 3.0), read after flow/polar_tx.cfg.tcl
# Release 3.0 keeps 2.1's flow, clock-tree and spare settings, so 2.0's and
# 2.1's settings (which read 2.0's) come first and only what differs follows.
source flow/polar_tx_low_power.cfg.tcl
source flow/polar_tx_small_macros.tcl

# outline
# The two outlines of the cost-reduced revision's 3:2 slot with 2.0's
# margins and the core height on the 2.16 um step: die and core width and
# height (specification, section Release 3.0 outline).
set small_outlines {
    large {123.12 82.08 117.72 79.92}
    small {119.88 79.92 114.48 77.76}
}
# The smaller outline placed and routed globally with no overflow and no
# worse timing at SS than 2.1 (record R41), so it is taken.
set small_outline small
lassign [dict get $small_outlines $small_outline] die_width die_height core_width core_height
set core_side_margin 2.70
set core_margin 1.08

set die_aspect {3 2}
set die_aspect_tolerance 0.01
set die_area_limit 10500.0
# from 3.0's first synthesis on the chosen outline
set start_utilization 0.549
set start_utilization_tolerance 0.01
set placeable_fill 0.626
set placeable_fill_tolerance 0.02
set placed_fill_limit 0.70

# macros
# east: the delay-line pair with a row piece to the east edge; middle: the
# pair centred in the south band east of the input store's pin strip. On
# the larger outline the east pair placed with 32.0 ps of worst slack at SS
# against 13.2 ps (record R41).
set small_arrangement east
set capture_channel 19.0

# pins
# New places for every pin but the pa_* and dco_* bands.
set pin_table ""
set fe_pin_spacing 0.384

# clock tree
# Each cell that drives an SRAM clock pin is sized for at most 60 ps between
# 10% and 90% at SS. On 2.1's layout ICGx5p33DC gave the register-file pins
# 54.7 to 56.4 ps where ICGx5 gave 60.2 to 62.0 ps (scripts/gate_sizes.tcl).
set macro_clock_gates {
    fakeregfile_64x64 ICGx5p33DC_ASAP7_75t_SL
}
# The capture memories keep 2.1's BUFx8, which gave their pins 48.0 to
# 48.5 ps there (BUFx6f 57.9 ps).
dict set macro_clock_buffers fakeram7_256x34 BUFx8_ASAP7_75t_L

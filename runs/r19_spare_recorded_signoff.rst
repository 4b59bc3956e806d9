=====================================================
R19: recorded sign-off of releases 1.0, 1.1 and 1.2
=====================================================

R19 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
eb8106c, with an empty HOME, in 24 min 31 s. It rebuilt 1.0 and 1.1, both
matching the checksums of their hand-off, applied the 1.2 ECO, and ran the
sign-off command and the project's own checks on each layout::

    SIGNOFF PASS polar_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    spare report: PASS, 14 rules, 27 clusters
    clock report: PASS, 54 rules in 4 modes and corners        (1.2 layout, with the limit)
    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off        (1.2 views)

The equivalence job proved the 1.1 ECO's netlist equal to the patched RTL
again. Every own check and every twin passed on its layout, and the record check
of each configuration wrote its row of ``runs/signoff.csv``. The 1.2 layout
is byte for byte the one of R18 (the same DEF checksum).

The 1.2 ECO's own figures::

    spare plan: 4 logic cells have no room for a flop within 15.0 um
    spare plan: 25 clusters, centres within 11.84 um
    spare plan: 27 clusters, whole clusters within 14.94 um of the cells with room, 15.40 um of the others
    spare: 652 spare and tie cells in 27 clusters, for 20973 logic cells
    spare: routed with 162 clock nets held: 0 violations
    spare: clock nets: 162 kept as in 1.1, 0 moved, 31 leaf nets with a spare flop, 6 nets of resized buffers routed again
    clock sinks against 1.1: PASS

Paths into and out of the SRAMs
===============================

The three resized buffers clock their SRAMs earlier, by 52.8 ps (phase
line), 20.4 ps (amplitude line) and 15.2 ps (input store) at SS. The worst
slack of the paths that end at an SRAM input and of those that start at an
SRAM, func, from the layout tool's timer on the 1.1 and 1.2 layouts (the
project's timing setup of the own checks, one corner a session). The SRAMs
have a typical view only, so these are estimates, as in sign-off:

.. list-table::
   :header-rows: 1

   * - SRAM, check
     - SS, 1.1 to 1.2
     - TT, 1.1 to 1.2
     - FF, 1.1 to 1.2
   * - phase line, setup into
     - 1362.2 to 1311.0 ps
     - 1477.4 to 1444.3 ps
     - 1541.9 to 1519.2 ps
   * - phase line, hold into
     - 96.8 to 153.3 ps
     - 51.0 to 87.3 ps
     - 23.4 to 48.2 ps
   * - phase line, setup out
     - 1423.0 to 1479.3 ps
     - 1453.2 to 1489.4 ps
     - 1468.7 to 1493.5 ps
   * - phase line, hold out
     - 226.7 to 175.7 ps
     - 211.1 to 178.0 ps
     - 203.0 to 180.2 ps
   * - amplitude line, hold into / hold out
     - 92.3 / 195.2 to 114.4 / 173.2 ps
     - 46.5 / 191.1 to 60.8 / 176.3 ps
     - 19.5 / 189.5 to 29.4 / 178.8 ps
   * - input store, hold into / hold out
     - 89.9 / 227.3 to 106.7 / 211.8 ps
     - 44.3 / 212.4 to 52.6 / 204.7 ps
     - 17.2 / 205.7 to 20.1 / 202.8 ps

Hold into the SRAMs, the tightest of these at FF, gains 25 ps on the phase
line. Setup into them loses what the earlier clock takes, with more than
1.3 ns left, and the read paths out gain it. No path through an SRAM sets
the block's worst slack at any corner.

Caps, skew and pairs
====================

Every clock sink of 1.1 kept its insertion within 1.6 ps at SS on leaves
without a spare flop and within 6.5 ps on the 31 leaves with one. The
latest sinks with the late derate at SS: clk_tx 344.1 ps (1.1: 344.1, cap
350), clk_half 405.2 ps (405.2, cap 420), clk_qtr 360.1 ps (376.1, the input
store was its latest sink). Skew within the domains at SS: clk_tx 3.8 ps
(4.0), clk_half 62.4 ps (63.9), clk_qtr 18.7 ps (34.0), aclk 16.9 ps (16.9).
The worst pair between exchanging ratios is 5.2 ps (5.6). The transition
at every tree pin is within the limit at SS and FF in both modes, worst
81.6 ps at the clk_tx root buffer's input against 90 ps.

What was not run
================

The stage's timing queries and the figures above the sign-off's own come
from the layout tool's timer. The SRAM paths, power and IR drop rest on the
typical-only views. No metal-only fix has been made on 1.2, so the
procedure has been reviewed but not used.

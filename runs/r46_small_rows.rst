=====================================================================
R46 to R48: the lost corner of 3.0, the 3.1 trials and the 3.1 layout
=====================================================================

Release 3.0 planned a 14 um row piece between the phase line's halo and the
east edge, but its layout picture shows no cell, tap or filler east of the
phase line. These runs find what dropped the piece, try two arrangements of
the south band that use the corner, and lay out release 3.1 in the one
taken (*polar_tx implementation*, section Release 3.1 in the same slot).
All three were made in the working build: R48 on 8 threads, R47's two
trials side by side on 4 threads each, and R46's floorplans and checks on
2 threads.

R46: what cut the rows
======================

The floorplan check's new rows rule reads the rows that the database
holds. Outside the macros with their halos it wants rows everywhere in the
core, within one site in x and one row in y of each halo edge, and it
reports every row piece that the floorplan intends with its width as the
row cut built it. On 3.0's floorplan it fails::

    FAIL rows_built: 423.2 um2 of the core outside the halos holds no rows:
        13.994 x 30.240 um from (103.186, 1.080) to (117.180, 31.320) (1 in all)
    NOTE row piece between the halo of u_align.u_phase.u_memory.u_macro and the east core edge:
        14.048 um on the macros, 14.040 um (260 sites) snapped, minimum 14.108 um (262 sites), built none

The phase line stands at x 92.772 um and is 8.36 um wide, so its halo ends
at 103.132 um. The cut moves that edge out to the next site (103.140 um),
which leaves 260 sites (14.040 um) to the core's east edge at 117.180 um.
It keeps a piece only if it is at least the minimum row length plus two
sites, 14.108 um, so it dropped this one. The floorplan script's gap rule
and the check's ``macro_gap`` and ``delay_line_place`` rules measured
14.048 um on the macro coordinates against 14 um and passed.

``make rows-cut-trials`` places the phase line for pieces of 260, 261 and
262 sites, with the rest of 3.1's floorplan, and reads each with the rows
rule:

=======  ====================  ==================  ==========
sites    phase line x (um)     piece snapped (um)  rows built
=======  ====================  ==================  ==========
260      92.772 (3.0's place)  14.040              none
261      92.718                14.094              none
262      92.664                14.148              14.148 um
=======  ====================  ==================  ==========

The cut's threshold therefore lies between 261 and 262 sites, as the
minimum plus two sites predicts, and a piece sized as 14 um plus rounding
(261 sites) would have been lost again.

``make rows-released`` runs the rule on every released layout, where it is
reported and not held:

=======  ================  =========================================
release  dead area         piece without rows
=======  ================  =========================================
1.0      231.6 um2         between the input store's halo and capture
                           memory 0's halo: 13.722 um on the macros,
                           13.662 um (253 sites) snapped, 13.6 x 17.0 um
1.1      231.6 um2         the same (1.0's rows)
1.2      231.6 um2         the same
1.3      231.6 um2         the same
2.0      none              every piece built
2.1      none              every piece built
3.0      423.2 um2         the corner east of the phase line, 14.0 x
                           30.2 um
=======  ================  =========================================

1.0's piece is under even the 14 um minimum. Its floorplan script says
that such pieces get no taps and are dropped, and no rule of 1.x measured
gaps between halos. Every other piece of 1.0 to 3.0 is at least 14.958 um
(277 sites) as built. The released layouts are not changed.

``make rows-pin-trial`` builds 3.1's floorplan with 3.0's pin rules
instead of 3.0's pin table and clock root box. The corner's rows move the
placeable area's centroid from x 55.14 to 60.07 um, into the amplitude
line's pin strip, the search puts ``clk_tx`` at 55.68 um (3.0: 55.31 um),
and the band placement moves more than the south pins::

    pin trial: 141 of 232 signal pins off 3.0's places (1 aresetn, 1 clk_tx, 59 fe_data, 1 fe_valid,
        6 s_axi_araddr, ..., 32 s_axi_rdata, ..., 7 s_axi_wdata, 1 scan_clk, 1 scan_en, 1 scan_mode,
        8 scan_out, 1 tx_rst_n)

3.1 therefore places every signal pin from 3.0's table and u_clkrst's box
from 3.0's floorplan.

R47: the two arrangements of the south band
===========================================

``make rows-trials`` takes 3.0's synthesis through floorplan, global
placement with scan stitching, repair and detailed placement without
spares, and global routing without a tree, with 3.1's settings: every
signal pin from 3.0's pin table, the clock root box from 3.0's floorplan,
and every row piece measured as the cut builds it.

* **rows**: the delay-line pair as in 3.0, moved two sites west, so that
  262 sites of rows reach the east edge (phase line at x 92.664 um,
  amplitude line at 65.286 um).
* **flush**: the pair moved east until the phase line's halo meets the east
  edge (phase line at 106.812 um, amplitude line at 79.434 um), so that the
  14 um goes to the south band west of the amplitude line, where the
  CORDIC sits.

.. list-table::
   :header-rows: 1

   * - figure
     - rows
     - flush
     - 3.0 (R41 small-east)
   * - placeable area at the floorplan
     - 4,711.1 um2 (57.06% filled)
     - 4,718.7 um2 (56.97% filled)
     - 4,294.1 um2 (62.60% filled)
   * - placed WNS at SS, clk_tx / clk_half (ps)
     - 131.4 / 55.1
     - 142.1 / 56.7
     - 102.5 / 41.9
   * - WNS at SS on global routes, clk_tx / clk_half (ps)
     - 132.7 / 57.0
     - 143.4 / 54.9
     - 103.1 / 48.7
   * - TNS at SS, every clock
     - 0
     - 0
     - 0
   * - overflow of the first routes (tracks)
     - 827
     - 3,430
     - 3,514
   * - overflow at the end of global routing
     - none
     - none
     - none
   * - gcells over 100% on the congestion map (any layer)
     - 2.03%, worst 124% (M4)
     - 2.07%, worst 146% (M4)
     - 2.34%, worst 135% (M3)
   * - delay-line nets, routed length
     - 412, 4,210 um
     - 412, 4,419 um
     - 412, 3,768 um
   * - ``pa_*`` and ``dco_*`` nets, routed length
     - 76, 547 um
     - 76, 454 um
     - 76, 414 um
   * - capture nets, routed length
     - 190, 5,218 um
     - 187, 5,805 um
     - 190, 6,679 um
   * - total routed length
     - 165,890 um
     - 169,321 um
     - 168,820 um

3.0's column is R41's trial built again by the same trial script at the
commit of these trials
(``make build/polar_tx_small_trial/small-east/reports/trial.txt``). It gave
R41's figures again, and the two that R41 did not record: 414 um on the
east port nets and 3,514 tracks of first-route overflow.

.. image:: r47/rows_congestion.png
   :width: 48%
.. image:: r47/flush_congestion.png
   :width: 48%

The rows map (left) keeps 3.0's hot areas, the CORDIC between the input
store's pin strip and the amplitude line and the west capture pair's
channel, at a lower density. In the flush map (right) the CORDIC area is
no cooler: its worst gcell, 146% on M4 at (37.1, 19.4) um, lies there, and
the capture row's channels carry more wire over the memories.

.. image:: r47/rows_placed.png
   :width: 48%
.. image:: r47/flush_placed.png
   :width: 48%

In the flush arrangement the ``pa_*`` pins beside the phase line (y 21.3 to
22.8 um on M4 at the east edge) were reached on the global routes through
the 4.7 um of halo and margin: ``pa_code[10]`` and ``pa_code[11]`` run on M3
from above the halo down the strip to their pins, and ``pa_code[0]`` on M4
from x 115.7 um, inside the halo.

Choice
======

Both arrangements end global routing with no overflow and both are well
above 3.0's placed slack. The flush arrangement has 10.7 ps more placed
slack on clk_tx and 1.6 ps more on clk_half, and 93 um less wire on the
east port nets. The rows arrangement starts global routing with a quarter
of the overflow (827 against 3,430 tracks, 3.0: 3,514), ends with 3.4 mm less wire,
a worst gcell of 124% against 146%, and shorter delay-line and capture
nets, and it moves each delay line by two sites only, so the macros stay
where 3.0 has them. The flush arrangement did not relieve the CORDIC area
that it was meant to, so the rows arrangement is taken. The specification
states its starting utilization (54.9%, unchanged) and placeable fill
(57.1%), and the floorplan check holds them.

R48: layout and working sign-off of 3.1
=======================================

The first layout stopped in placement, in the spare stage::

    spare plan: 26 clusters, whole clusters within 14.05 um of the cells with room
    clk_tx has 3 spare flops

The plan counts a cluster to the domain that leads among the row points it
serves, and gave clk_tx two clusters of three flops each. The stage counts a
cluster to the domain of the logic cells nearest its packed cells, and the
clk_tx cluster on the north edge above the last capture memory has one such
cell, of clk_half, so clk_tx kept three flops against the rule's four. 3.1's
settings ask the plan for eight flops a domain, which gives each clk_tx and
aclk cluster four; the rule stays four::

    spare: 26 clusters, 558 spares and 78 ties (2.9% of 19182 logic cells), 0 moved in legalization,
           flops clk_tx 8, clk_half 12, clk_qtr 10, aclk 8, worst reach 13.91 um

The second run went through every stage without another change. Global
routing started with 1,005 tracks of overflow (3.0: 3,797) and ended with
none, the router ended its sixth pass with no violation, and the ECO stage
found no miss and no spare input to mend::

    scene             WNS        TNS  failing       hold   hold TNS  failing
    func_ss         138.4        0.0        0       29.8        0.0        0
    func_ff         268.6        0.0        0       14.6        0.0        0
    shift_ss       5183.2        0.0        0       29.8        0.0        0
    shift_ff       5425.1        0.0        0        9.5        0.0        0
    placed cells without taps and fill: 22086, 3070.2 um2

A clean clone built 3.1 again from nothing to the same ``final.def`` and
``final.odb`` (``make rows-checksums``), and 3.0 to its own checksums with
the changed floorplan and pin scripts. ``eco/release_3.1.sha256`` holds
the checksums.

The sign-off command without ``--record`` passed every item but
``record``, which has no row for a new level until a recorded run::

    SIGNOFF FAIL polar_tx_small_rows (not signed off): 28 passed; failed: record;
        not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold hold at every mode and corner (+150.4 ps and +12.9 ps at
worst), the bench passes 17 of 17 items with 100% line and 98.73% branch
coverage and 96.7% of the mutants caught, IR drop is 0.627% (4.39 mV at the
amplitude line, 3.0: 4.40 mV at the same place), and power 22.370 mW.
Every own check of 3.0 passed on 3.1 with ``make rows-own-checks``, with
the new ones:

::

    clock report: PASS, 54 rules in 4 modes and corners
    slvt share: PASS, 5.8% of 22086 cells, cap 35%
    crossing report: PASS, 9 groups in 4 modes and corners
    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off,
        37 within 10 ps below it and 56 within their listed limits
    spare report: PASS, 13 rules, 26 clusters
    PASS rows_built, PASS routed_fill (65.17%), PASS placed_fill (61.36%)
    lef_compare: polar_tx 119.88 x 79.92 um, 234 pins equal to build/polar_tx_small/handoff/polar_tx.lef
    PASS sram_clock_aim_func_SS: 10 SRAM clock pins within 60 ps as laid out,
        worst 59.1 ps at u_align.u_amp.u_memory.u_macro/wclk

The model check holds 3.1 to 3.0's list, and 3.1's shift SS ``pa`` setup
reads 14.0 ps below sign-off (3.0: 18.2 ps). The worst SRAM clock pin,
59.1 ps at the amplitude line's write clock (3.0: 57.6 ps at worst), is
0.9 ps inside the aim. Its gate stands above the halo at (64.9, 32.4) um,
where the tree put its leaf buffer, where 3.0's stood in the pin strip at
(60.4, 27.3) um, so its wire to the pin is longer. It was left as laid out.

3.0's five floorplan cases, applied to 3.1's floorplan and read by 3.1's
check, each failed with the rules they name (``make
rows-check-floorplan-cases``). The rows rule, the routed fill, the pin
comparison with 3.0's floorplan and their failing cases each failed as
they must: 3.0's floorplan fails
``rows_built`` on the corner, a copy of 3.1's floorplan with ``scan_en``
moved 0.096 um fails ``reference_pins``, 3.0's routed layout fails
``routed_fill`` at 71.19% (3,051.4 um2 of cells in 4,286.3 um2 of rows
outside the soft blockages), and a copy of 3.1's abstract with ``clk_tx``
moved fails the abstract comparison.

Runs that failed
================

* The first 3.1 layout stopped in the spare stage (above).
* The first rows report on the released layouts stopped on 2.0: the
  check's routed stage asked every derivative for a routed fill limit.
  Releases without one now get a note that the routed fill is not held.

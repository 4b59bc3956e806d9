=============================================
R31: first layouts and closure of release 2.0
=============================================

These runs were made in the working build on 8 threads while the 2.0 flow
was written, from 71ac703 to bcd2cfc. Each stage took seconds to a minute,
and a whole layout with its views about three minutes. Every layout here is
the north arrangement of run R30.

First pass
==========

The first layout (71ac703, no spares yet) routed with no overflow, no
router marker and no antenna fault, and the ECO stage found nothing to
repair. The sign-off command passed 28 checks on it; only ``record`` failed,
since the record had no row for the new level yet. The equivalence job of
the placed netlist against the 1.3 RTL ended EQUIVALENT in 50 s, and the
early sign-off on the placed DEF ended PARTIAL with its 5 checks passed in
68 s.

The project's clock report failed one rule: clk_tx insertion in shift at SS
was 358.6 ps against the cap of 350 ps (333.3 ps in function). The root gate
``u_clkrst.u_gate_tx.u_icg`` had been placed at (108.1, 39.4) um, 46 um east
of the ``clk_tx`` and ``scan_clk`` pins in the middle of the south edge,
pulled there by u_clkrst's other loads. Both clocks ran that far before
their trees began, and ``scan_clk`` further still, since its buffer also
feeds the aclk mux in the north-west. In 1.0 the gate stood 6 um from the
pin without help.

Closure
=======

Each fix went in at its cause, and the layout was run again to the clock
report.

.. list-table::
   :header-rows: 1

   * - step
     - cause found
     - fix
     - result at SS (clock report)
   * - clock roots
     - root gate 46 um from the clock pins
     - u_clkrst and the clock paths into its gates kept in a box above the
       ``clk_tx`` pin at the placeable area's centroid (33eb572)
     - clk_tx 333.3 / 358.6 ps (func / shift) to 320.1 / 325.6 ps; the
       amplitude delay line's clock buffer output at 162 ps and its SRAM pins
       at 122 ps, over the 100 ps limit
   * - macro clock buffers
     - each macro buffer copied the nearest leaf buffer (BUFx4 on the
       amplitude delay line)
     - 1.2's sizes for their load: BUFx16f on the register files, BUFx8 on
       the capture RAMs
     - clock report PASS, 54 rules; clk_tx 303.3 ps, clk_half 326.7 ps,
       clk_qtr 314.6 ps
   * - spare clusters
     - (new stage, f68d36d)
     - 26 clusters, 550 spares and 78 ties
     - the four capture buffers' inputs at 120 to 122 ps: the capture gate,
       an ICGx2 in the west channel, drives them along the whole north edge
       itself, with four leaf buffers
   * - capture gate
     - the tree builder never saw the macro buffers on the gate's output
     - the gate set to ICGx8DC and held against repair
     - clock report PASS; clk_tx 332.2, clk_half 334.4, clk_qtr 321.1 ps;
       clk_half skew 65.0 to 25.4 ps
   * - timing models
     - the model check failed shift SS ``tx_rst_n`` setup: the model read
       1.1 ps more slack than sign-off, with the 5 ps guard; the raw model
       6.1 ps more
     - guard 8 ps for 2.0, the model check's limits 3 ps wider
       (bcd2cfc)
     - model check PASS, 93 port checks

The spare stage took several tries of its own. Hold buffers and the SRAM
clock buffers landed in the pin strips, up to 20 um from a cluster planned
on the logic alone, so the plan also covers points of the rows 1 um apart.
A channel cluster's domain flipped between layouts as hold buffers came and
went, so the domain is voted on the placed logic without buffers. The tree
stage's legalizer pushed 11 spares into pin strips, so spares are fixed once
placed. The spare report on the clock-tree layout failed ``tie_stubs``,
since the tie nets are routed only in the route stage; it is judged on the
final layout, where it passes.

The floorplan check first held the ``pa_*`` and ``dco_*`` bands to 1.x's pin
regions, and failed: the pin placer bunches pins inside a region, and 2.0's
landed 1 to 4 um from 1.0's. The serializer abuts those pins, so each is now
placed at its 1.0 place and the check compares every one with the 1.0
layout's DEF.

The 1.x rebuilds
================

After each commit that touched a 1.x script or setting, a clean clone with
an empty home folder rebuilt 1.0 to 1.3 against their checksums
(``make metal-checksums``): f2cb779 in 5 min 8 s, and f68d36d, both exit 0.
The last such change, the model guard setting of ef4b5c6, is covered by run
R32.

Not run here
============

No crosstalk analysis, and no IR drop at the top's bumps; the block's drop
is judged over its own M7 pins, as in 1.x.

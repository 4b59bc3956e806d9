============================
R1: tap count and outline
============================

R1 ran synthesis through detailed placement at commit c38fd94, as CI runs
it, with the equivalence check of the stitched netlist and the early
sign-off on the placed DEF.

Tap count
=========

The first unit syntheses came to about 17,000 cells at TAPS 4, against the
planned 50,000 instances. The specification allows 3 to 5 taps, and
throughput does not depend on the count, so we set TAPS to 5, the largest
allowed value and the one nearest the planned size. No logic is added to
reach a size, so the block stays well below the planned size.

.. list-table::
   :header-rows: 1

   * - figure
     - expected before synthesis
     - R1
   * - TAPS
     - 4
     - 5
   * - synthesized cells
     - about 43,000
     - 17,147 (1,836 registers)
   * - placed cells without taps and fill
     - about 50,000
     - 18,684
   * - core
     - about 162 x 108 um
     - 131.112 x 86.400 um

Outline
=======

The floorplan derived the core from this synthesis at 54% starting
utilization, 3:2, with the height on the 2.16 um step. The derivation is in
the implementation notes (*polar_tx implementation*, Outline). This outline
has held in every run since.

Placed timing
=============

With ideal clocks at SS the placed design met timing on every clock. The
worst clk_half path ran through the CORDIC iterations 7 to 10. The
modulator's error feedback, the known risk of the clk_tx domain, had
162 ps to spare::

    clock          period        WNS        TNS
    clk_tx          904.2      162.2        0.0
    clk_half       1808.4       25.1        0.0
    clk_qtr        3616.8      548.1        0.0
    aclk           1808.4      425.6        0.0
    placed cells without taps and fill: 18684

The equivalence check proved the netlist of global placement, with its
scan chains stitched, equal to the RTL in 16 s (``scan_en`` held at 0).

The early sign-off ended PARTIAL, with lock, placement, sdc, constrained
and exceptions passing. Some of its items::

    placement    taps: 0 cells lie over 30 um from a tap
    constrained  endpoints/func: 0 endpoints are unconstrained
    constrained  crossings/func: every path between clocks is timed or bounded
    exceptions   reasons: 0 of 19 exceptions have no reason

Not checked
===========

R1 built no clock tree and no routing, so hold, insertion delay, skew,
routing and everything after it were left to R2.

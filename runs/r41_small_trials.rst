==================================================================
R41: first synthesis of 3.0, both outlines and both arrangements
==================================================================

Release 3.0 puts the 2.1 function on fakeregfile_64x64 delay lines and
fakeram7_256x34 capture memories in a 3:2 slot of at most 10,500 um2 (*polar_tx
implementation*, section Release 3.0 in the 3:2 slot). The first synthesis
of the 3.0 RTL gave 17,940 cells and 1,980 registers, 2,491 um2 of cells
(2,688.0 um2 with every flop at its scan twin's area) beside 2,202.5 um2 of
macros. 2.1 had 17,926 cells and 1,982 registers: the two flops of address
bit 6 are gone, since the register files take bits 5 to 0.

Three trials were built by ``make small-trials`` on 8 threads from that
synthesis, each in a folder of its own under
``build/polar_tx_small_trial``, with the floorplan, pins, grid and clock
root of ``flow/small_floorplan.tcl``. Each went through floorplan, global
placement with scan stitching, repair and detailed placement without spare
cells, then global routing without a clock tree, which reports the timing at
SS on the global routes with ideal clocks, the congestion and the routed
length of the capture, delay-line and AXI nets. 2.1's own placed layout was
routed globally by the same trial script (``ref-2.1``), so that its figures
are counted the same way.

* **large-east**: die 123.12 x 82.08 um (10,105.7 um2), core 117.72 x
  79.92 um, the delay-line pair with a 14 um row piece to the east edge.
* **small-east**: die 119.88 x 79.92 um (9,580.8 um2), core 114.48 x
  77.76 um, the same arrangement.
* **large-middle**: the larger outline with the pair centred in the south
  band between the input store's pin strip and the east edge.

In all three the capture row stands flush with the north edge and centred,
in two facing pairs with 19 um channels, with at least a 14 um row piece
beyond each end halo, and the input store sits in the south-west corner
with its pins east.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - large-east
     - small-east
     - large-middle
     - 2.1
   * - starting utilization
     - 51.98%
     - 54.94%
     - 51.98%
     - 58.70%
   * - placeable area at the floorplan
     - 4,800.3 um2 (56.00% filled)
     - 4,294.1 um2 (62.60% filled)
     - 5,217.3 um2 (51.52% filled)
     - 5,115.2 um2 (52.81% filled)
   * - clk_tx and its root box, from the centroid's x
     - 56.83 um, -0.11 um
     - 55.30 um, +0.16 um
     - 66.82 um, +2.39 um
     - 61.44 um
   * - placed WNS at SS, clk_tx / clk_half (ps)
     - 111.8 / 32.0
     - 102.5 / 41.9
     - 74.6 / 13.2
     - 96.7 / 26.1
   * - WNS at SS on global routes, clk_tx / clk_half (ps)
     - 110.4 / 36.3
     - 103.1 / 48.7
     - 75.9 / 15.4
     - 116.9 / 26.4
   * - TNS at SS, every clock
     - 0
     - 0
     - 0
     - 0
   * - capture nets, routed length
     - 186, 6,426 um
     - 190, 6,679 um
     - 187, 6,093 um
     - 440, 7,382 um
   * - delay-line nets, routed length
     - 412, 4,566 um
     - 412, 3,768 um
     - 412, 4,594 um
     - 416, 3,391 um
   * - AXI nets, routed length
     - 190, 1,973 um
     - 190, 1,734 um
     - 190, 1,821 um
     - 190, 1,183 um
   * - total routed length
     - 168,135 um
     - 168,820 um
     - 169,665 um
     - 163,595 um
   * - overflow at the end of global routing
     - none
     - none
     - none
     - none
   * - router's tightest area
     - 97%
     - 98%
     - 94%
     - 94%
   * - gcells over 100% on the congestion map (any layer)
     - 1.68%, worst 135% (M4)
     - 2.34%, worst 135% (M3)
     - 1.87%, worst 126% (M3)
     - 1.54%, worst 135% (M4)

The capture nets are fewer than 2.1's because each capture memory now has
34 data pins a side instead of 64: 124 of 2.1's 441 nets tie the unused
write bits to 0 (3.0: 4, one for bit 33 of each memory), and most of the
rest of the difference are nets on the unused read bits. The router's extra iterations passed through 15 or 16 gcell edges
short of tracks in every 3.0 trial (none in 2.1) and ended with no
overflow in all four. The congestion map counts route guides and reads
higher than the router (record R30 says how); it compares the trials only.

.. image:: r41/small-east_congestion.png
   :width: 48%
.. image:: r41/ref-2.1_congestion.png
   :width: 48%

The map of small-east (left) is hottest in the west capture pair's channel
and over the CORDIC between the input store's pin strip and the amplitude
line, the cells that feed the delay lines and the capture unit. 2.1 (right)
has the same hot areas at a lower density.

.. image:: r41/small-east_placed.png
   :width: 48%
.. image:: r41/large-middle_placed.png
   :width: 48%

Choices
=======

The east arrangement keeps the delay lines next to the ``pa_*`` and
``dco_*`` pins that their outputs feed, through the interpolator and the
delta-sigma modulator and through the phase path (this sentence first
named the resampler, which lies before the CORDIC and the delay lines; see
review row U2). The middle one pushed those paths across the
pair: its placed clk_half slack fell to 13.2 ps (east: 32.0 ps) and its
clk_tx slack to 74.6 ps (111.8 ps), so the east arrangement is taken.

The smaller outline ended global routing with no overflow, like 2.1, and
its placed timing at SS is no worse than 2.1's on any clock (clk_tx 102.5
against 96.7 ps, clk_half 41.9 against 26.1 ps, TNS 0). It is therefore
taken, as the plan allows, and saves 525 um2 of die. Its placeable fill of
62.60% leaves 7.4 points to the 70% limit on placed cells, against 17
points in 2.1, so hold buffers and spares have less room; R42 shows what
they took.

The specification states the chosen outline with the starting utilization
(54.9%) and placeable fill (62.6%) of this synthesis, and the floorplan
check holds them (*polar_tx specification*, section Release 3.0).

Runs that failed
================

* The first floorplan stopped in the constraints: the SRAM derate named the
  1.x masters, and a query that finds nothing is an error in the flow. The
  derate now takes ``*/fakeregfile_*`` and ``*/fakeram*``, which finds the
  same three masters in 1.0 to 2.1; 1.0 to 2.1 rebuilt to their checksums
  after the change.
* The first trials stopped in the spare plan, since the settings' spare
  script was set in 2.0's settings, where the trial's edit did not reach
  it. The trial settings now end with an empty spare script. The main
  flow then stopped there too (R42).
* The layout picture read only the 1.x macro views and could not read a
  3.0 DEF. It now reads the level's settings.

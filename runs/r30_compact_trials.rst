=============================================================
R30: the two capture-row arrangements of 2.0, at global route
=============================================================

Release 2.0 puts the seven macros of 1.x into the 4:3 slot (*polar_tx
implementation*, section Release 2.0 floorplan). Two arrangements were tried,
both with the same outline, synthesis, pins on the same sides, power grid
and clock-root box, and both built by ``make compact-trials`` at 33eb572 on
8 threads. The trial takes each through floorplan, global placement with
scan stitching, repair and detailed placement, then routes it globally
without a clock tree and reports the congestion, the timing at SS on the
global routes with ideal clocks, and the routed length of the capture and
AXI nets. No spare cells were placed in either trial.

* **north**: the capture row along the north edge, the two facing pairs
  spanning the core with 25.70 um channels, the AXI pins above its west
  end, the input store in the south-west corner and the delay lines below
  the row in the east.
* **south**: the capture row along the south edge, its pairs' halos
  touching at the middle so that the clock and test pins come up through
  that gap (23.71 um channels), the input store in the north-west corner
  below the AXI pins, and the delay lines in the north-east.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - north
     - south
   * - placeable area at the floorplan
     - 5,115.2 um2 (51.4% filled)
     - 4,985.5 um2 (52.7% filled)
   * - placed cells
     - 18,931
     - 19,046
   * - placed WNS at SS, clk_tx / clk_half (ps)
     - 153.8 / 36.6
     - 146.3 / 32.4
   * - WNS at SS on global routes, clk_tx / clk_half (ps)
     - 157.1 / 34.1
     - 148.8 / 28.9
   * - TNS at SS, every clock
     - 0
     - 0
   * - capture nets (430 and 443), routed length
     - 7,108 um
     - 7,640 um
   * - AXI nets (190), routed length
     - 1,218 um
     - 2,777 um
   * - total routed length
     - 156,569 um
     - 161,912 um
   * - overflow at the end of global routing
     - none
     - none
   * - router's tightest area
     - 92% of what detailed routing can fill
     - 108%, with 0.3% of the die over 100%
   * - gcells over 100% on the congestion map (any layer)
     - 1.36%, worst 126% (M3)
     - 2.57%, worst 143% (M3)

The capture nets are those that touch a capture memory's pins; the AXI nets
are those of the bus ports and the nets beyond their port buffers. The
congestion map (``scripts/congestion_map.py``) counts, for each gcell and
layer, the nets whose route guides cross it, leaving out guide boxes of a
single gcell (pin access and vias), against the tracks that 75% of the
gcell holds, and shows the worst layer. It reads higher than the router,
which counts its own blockages and shares; it serves to compare the two
trials, not as an absolute figure.

.. image:: r30/north_congestion.png
   :width: 48%
.. image:: r30/south_congestion.png
   :width: 48%

.. image:: r30/north_placed.png
   :width: 48%
.. image:: r30/south_placed.png
   :width: 48%

North on the left, south on the right, each as placed.

Choice
======

North was chosen. It is ahead on every figure the trial judged. Its AXI
nets are less than half as long, because the register file sits in the
row's west channel right under the AXI band (four in five of its cells within x 31
to 80 um and y 44 to 85 um, median at 36, 65 um), while in the south
arrangement the AXI pins sit above the input store and the register file
spreads along the middle of the die (median at 64, 53 um). Its capture nets are 7% shorter, since the capture logic sits in the
channels and just south of the row, next to the register file, the delay
lines and the CORDIC. Its hot spot, the dense logic west of the delay lines,
is the same in both, but in the south arrangement that logic is pressed
between the store, the row and the delay lines into a strip about 40 um
tall, which drives the router's tightest area over 100%. The south
arrangement also runs the clock and test pins' wires up a 4 um gap without
rows, where no buffer can stand, and the ``pa_*`` band at 21 to 23 um from
the south edge lies beside the east capture memory, so those outputs would
reach their logic over the memory.

Both trials met timing with room, so the choice does not rest on slack.
Neither trial had spare cells, a clock tree or hold buffers, which add
about 3,100 cells in the full flow (run R32).

=============
polar_tx runs
=============

Each run below was started from a clean build. WNS is the worst setup slack
at SS, from the sign-off run where there was one and from the placed timing
with ideal clocks otherwise. Hold is the worst hold slack over all corners.
Overflow is the global routing overflow at the end of that stage, with the
count of the first routes in parentheses. The DRC count gives the router's
markers and then the markers of the sign-off deck outside the rules that
stock blocks break too. Area is the standard-cell area and the utilization
of the core with the macros. The crossing report (*polar_tx crossing
report*) is rebuilt by the project's own checks on the last layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - verdict
   * - R1
     - c38fd94
     - detailed placement
     - +25.1 ps (clk_half)
     - 0
     - not timed
     - not routed
     - not run
     - not recorded (18,684 cells)
     - early sign-off PARTIAL
   * - R2
     - d8c25b1
     - GDS, views, sign-off
     - +47.1 ps
     - 0
     - +8.8 ps (FF)
     - 0 (1,034)
     - 1, 0
     - 2,828.8 um2, 57.3%
     - SIGNOFF FAIL
   * - R3
     - e4a8869
     - GDS, views, sign-off
     - +73.4 ps
     - 0
     - +10.3 ps (FF)
     - 0 (1,074)
     - 0, 0
     - 2,828.1 um2, 57.3%
     - SIGNOFF FAIL
   * - R4
     - 4cfdcce
     - GDS, views, sign-off, recorded
     - +67.6 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 2,840.7 um2, 57.4%
     - SIGNOFF FAIL (record row only)
   * - R5
     - ccec125
     - GDS, views, sign-off, own checks
     - +67.6 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 2,840.7 um2, 57.4%
     - SIGNOFF PASS
   * - R6
     - 3e8fedc
     - hand-off views, no sign-off
     - +35.2 ps (flow)
     - 0
     - +9.1 ps (FF, flow)
     - 0
     - not run
     - 2,855.2 um2
     - not run
   * - R7
     - 95bb3f4
     - GDS, views, sign-off
     - +137.1 ps
     - 0
     - +13.8 ps (FF)
     - 0
     - 0, 0
     - 2,891.3 um2, 57.8%
     - SIGNOFF FAIL (bench, old reset edges)
   * - R8
     - 9a2cb1d
     - GDS, views, sign-off, own checks, recorded
     - +137.1 ps
     - 0
     - +13.8 ps (FF)
     - 0
     - 0, 0
     - 2,891.3 um2, 57.8%
     - SIGNOFF PASS
   * - R9
     - 036f144
     - GDS, views, sign-off with the release bars, own checks
     - +137.1 ps
     - 0
     - +13.8 ps (FF)
     - 0
     - 0, 0
     - 2,891.3 um2, 57.8%
     - SIGNOFF PASS, release

ECO runs of release 1.1
=======================

These runs apply the release 1.1 ECO to the 1.0 routed database
(*polar_tx implementation*, section Release 1.1 ECO). The columns are those
above, and the size of the change beside them: cells added and removed,
1.0 cells moved, and nets whose wiring changed, as the sign-off's frozen
check counts them where it ran. R10 to R13 ran on work that was committed
as 27ef1c7 once R14 passed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - added / removed / moved
     - nets rerouted
     - verdict
   * - R10
     - before 27ef1c7
     - patch, stopped
     - not timed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - a reused 1.0 gate was not in the layout
   * - R11
     - before 27ef1c7
     - ECO route
     - +124.3 ps (flow)
     - 0
     - +7.0 ps (FF, flow)
     - 0
     - 0, not run
     - 2,946.5 um2
     - 631 / 168 / 0 (flow)
     - 885 (flow)
     - stopped: 3 clock nets moved by the route
   * - R12
     - before 27ef1c7
     - ECO route, clock sink comparison
     - +124.3 ps (flow)
     - 0
     - +14.0 ps (FF, flow)
     - 0
     - 0, not run
     - 2,946.7 um2
     - 633 / 168 / 0 (flow)
     - 887 (flow)
     - comparison FAIL: 11.0 ps on an untouched leaf
   * - R13
     - before 27ef1c7
     - GDS, views, layout sign-off
     - +123.9 ps (flow)
     - 0
     - +13.9 ps (FF, flow)
     - 0
     - 0, not run
     - 2,945.1 um2
     - 617 / 168 / 0
     - 1,126
     - SIGNOFF FAIL (parasitics: 153 nets)
   * - R14
     - 27ef1c7
     - GDS, views, layout sign-off
     - +137.0 ps
     - 0
     - +13.7 ps (FF)
     - 0
     - 0, 0
     - 2,945.1 um2, 58.3%
     - 617 / 168 / 0
     - 1,126
     - layout checks PASS, bench not run
   * - R15
     - aebf643
     - 1.0 and ECO: GDS, views, sign-off, own checks, recorded
     - +137.0 ps
     - 0
     - +13.7 ps (FF)
     - 0
     - 0, 0
     - 2,945.1 um2, 58.3%
     - 617 / 168 / 0
     - 1,126
     - SIGNOFF PASS (1.0 and 1.1)
   * - R16
     - 23e32e2
     - 1.0 and ECO with the release bars, own checks
     - +137.0 ps
     - 0
     - +13.7 ps (FF)
     - 0
     - 0, 0
     - 2,945.1 um2, 58.3%
     - 617 / 168 / 0
     - 1,126
     - SIGNOFF PASS, release (1.0 and 1.1)

ECO runs of release 1.2
=======================

These runs apply the release 1.2 ECO to the 1.1 routed database (*polar_tx
implementation*, section Release 1.2 ECO), with the size of the change as
for 1.1 and the 1.1 cells resized. The stage runs that brought the stage up
are described in the record of R17 and R18. R17 ran on a copy of an early
layout that was never committed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - added / removed / resized / moved
     - nets rerouted
     - verdict
   * - R17
     - before 15bade8
     - GDS, views, sign-off
     - +137.0 ps
     - 0
     - +12.6 ps (FF)
     - 0
     - 0, 0
     - 3,020.0 um2
     - 580 / 0 / 3 / 3
     - 172
     - SIGNOFF FAIL (goals: nets_rerouted over 150; record)
   * - R18
     - 15bade8
     - GDS, views, sign-off, own checks
     - +137.0 ps
     - 0
     - +13.6 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2
     - 652 / 0 / 3 / 3
     - 225
     - SIGNOFF FAIL (goals: nets_rerouted over 150; record)
   * - R19
     - eb8106c
     - 1.0, 1.1 and 1.2: GDS, views, sign-off, own checks, recorded
     - +137.0 ps
     - 0
     - +13.6 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 652 / 0 / 3 / 3
     - 225
     - SIGNOFF PASS (1.0, 1.1 and 1.2)
   * - R20
     - 1baac40
     - 1.0, 1.1 and 1.2 with the release bars, own checks
     - +137.0 ps
     - 0
     - +13.6 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 652 / 0 / 3 / 3
     - 225
     - SIGNOFF PASS, release (1.0, 1.1 and 1.2)

Before and after, release 1.1 (R15) against 1.2 (R18), func at SS, from the
clock reports with the 1.2 transition limit read on both layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.1
     - 1.2
   * - worst transition, clock buffers and inverters, clk_tx
     - 90 ps
     - 81.6 ps (``clkbuf_0_clk_tx/A``)
     - 81.6 ps
   * - worst transition, clock buffers, clk_half
     - 100 ps
     - 162.0 ps (phase line's SRAM buffer output)
     - 76.0 ps (``u_cap_u_mem3_u_macro_clock_buffer/A``)
   * - worst transition, clock buffers, clk_qtr
     - 100 ps
     - 91.6 ps (input store's SRAM buffer output)
     - 55.4 ps
   * - worst transition, SRAM clock pins, clk_half / clk_qtr
     - 100 ps
     - 121.9 / 71.0 ps
     - 39.6 / 56.8 ps
   * - worst transition, register clock pins, clk_tx / clk_half / clk_qtr /
       aclk
     - 90 / 100 ps
     - 30.2 / 44.0 / 30.6 / 39.4 ps
     - 30.2 / 51.4 / 31.4 / 39.5 ps
   * - worst transition, clock gates, clk_tx / clk_half / clk_qtr / aclk
     - 90 / 100 ps
     - 38.9 / 66.3 / 31.4 / 18.2 ps
     - 38.9 / 66.3 / 31.4 / 18.3 ps
   * - clock-path limit rule, func and shift at SS
     - pass
     - FAIL, 3 pins over (the phase line's buffer and SRAM pins)
     - PASS
   * - latest clk_tx sink with the late derate
     - 350 ps
     - 344.1 ps
     - 344.1 ps
   * - latest clk_half sink with the late derate
     - 420 ps
     - 405.2 ps
     - 405.2 ps
   * - latest clk_qtr sink with the late derate
     - 420 ps
     - 376.1 ps (input store)
     - 360.1 ps
   * - phase, amplitude and store SRAM clock pins (``wclk``), without derate
     - none
     - 383.9, 353.7, 358.2 ps
     - 331.1, 333.3, 343.0 ps
   * - skew within a domain, clk_tx / clk_half / clk_qtr / aclk
     - 80 ps
     - 4.0 / 63.9 / 34.0 / 16.9 ps
     - 3.8 / 62.4 / 18.7 / 16.9 ps
   * - worst pair between exchanging ratios
     - 80 ps
     - 5.6 ps (clk_tx to clk_half)
     - 5.2 ps (clk_qtr to clk_half)

Fix runs of release 1.3
=======================

These runs apply the release 1.3 fix to the 1.2 routed database in metal
and vias alone (*polar_tx implementation*, section Release 1.3 fix in
metal). Every run used the 13 spares of the patch table (cluster 3: two
flops, INV, AO32, AO21, OA21, NOR2, OA22, NAND2, NAND3; cluster 21: NAND2,
AO21, AO32) and changed V1 to V6 and M2 to M7 only, by the GDS comparison.
The touched paths' slack before and after is in the implementation notes
(RDATA[0] and RDATA[1] from +355.1 and +353.6 ps to +288.0 and +270.6 ps at
SS; the new chain links +10.7 ps at FF in the flow's timing).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - added / removed / resized / moved
     - nets rerouted
     - verdict
   * - R21
     - cb059bc
     - 1.3: the fix stage, GDS, views, sign-off, own checks
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF FAIL (the 1.1 testbench on the 1.3 RTL, an except name that
       matched no change)
   * - R23
     - 110247e, the 1.3 part at 2cb3aa5
     - 1.0, 1.1, 1.2 and 1.3: GDS, views, sign-off, own checks, recorded
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF PASS (1.0, 1.1, 1.2 and 1.3); the own equivalence job of
       1.3 undecided
   * - R24
     - 784ba8a
     - 1.3 with the release bars, on R23's layout
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF PASS, release (1.3)
   * - R25
     - 8620c3d to 8a33ce2, working build
     - change lists, the 1.3 reference and its proofs, a probe with a swapped
       patch-table input, clock spacing
     - as R23
     - 0
     - as R23
     - 0
     - 0, 0
     - as R23
     - 0 / 0 / 0 / 0
     - 39
     - the 1.1 generator fails (32 points undecided), the 1.3 one is
       complete; the probe fails sign-off's equivalence check as it must
   * - R26
     - 8a33ce2
     - 1.0, 1.1, 1.2 and 1.3 from a clean clone: GDS, views, sign-off, own
       checks, recorded
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF PASS (1.0, 1.1, 1.2 and 1.3), ``make signoff`` passed
   * - R27
     - 8a33ce2
     - as R26, from another clean clone
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF PASS (1.0, 1.1, 1.2 and 1.3), ``make signoff`` passed, the
       same checksums as R26
   * - R28
     - 4854d23
     - as R26, from a clean clone of the release commit
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF PASS (1.0, 1.1, 1.2 and 1.3), ``make signoff`` passed, the
       same checksums as R26
   * - R29
     - 4854d23
     - 1.3.1 with the release bars, on R28's layout
     - +137.0 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0, 0
     - 3,026.6 um2, 59.0%
     - 0 / 0 / 0 / 0
     - 39
     - SIGNOFF PASS, release (1.3.1)

Runs of release 2.0
===================

These runs lay out the 1.3 RTL in the 4:3 slot from synthesis (*polar_tx
implementation*, section Release 2.0 in the 4:3 slot). Area is the
standard-cell area and the utilization of the core with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - verdict
   * - R30 north
     - 33eb572
     - trial: placement and global route, no tree or spares
     - +153.8 ps (clk_tx, placed), +34.1 ps (clk_half, global route)
     - 0
     - not timed
     - 0
     - not routed
     - not recorded (18,931 cells)
     - chosen
   * - R30 south
     - 33eb572
     - as R30 north
     - +146.3 ps (clk_tx, placed), +28.9 ps (clk_half, global route)
     - 0
     - not timed
     - 0, tightest area 108%
     - not routed
     - not recorded (19,046 cells)
     - not chosen
   * - R31 first
     - 71ac703
     - GDS, views, sign-off, clock report
     - +141.3 ps
     - 0
     - +14.5 ps (FF)
     - 0
     - 0, 0
     - 2,921.4 um2, 61.2%
     - SIGNOFF FAIL (record row only); clock report FAIL (clk_tx insertion
       in shift, 358.6 ps)
   * - R31 last
     - f68d36d, views of bcd2cfc
     - GDS, views, sign-off, own checks
     - +140.5 ps
     - 0
     - +14.0 ps (FF)
     - 0
     - 0, 0
     - 2,976.9 um2, 61.7%
     - SIGNOFF FAIL (record row only); every own check passed
   * - R32
     - bcd2cfc
     - 1.0 to 1.3 and 2.0 from a clean clone: GDS, views, sign-off, own
       checks, recorded
     - +140.5 ps
     - 0
     - +14.0 ps (FF)
     - 0
     - 0, 0
     - 2,976.9 um2, 61.7%
     - SIGNOFF PASS (1.0, 1.1, 1.2, 1.3 and 2.0), ``make signoff`` passed
   * - R33
     - 40e4d3e
     - 2.0 with the release bars, on R32's layout
     - +140.5 ps
     - 0
     - +14.0 ps (FF)
     - 0
     - 0, 0
     - 2,976.9 um2, 61.7%
     - SIGNOFF PASS, release (2.0)

Runs of release 2.1
===================

These runs lay out the 2.1 RTL from synthesis in 2.0's outline (*polar_tx
implementation*, section Release 2.1 in the 2.0 slot). Layouts A to E were
made in the working build (record R35). Area is the standard-cell area and
the utilization of the core with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - verdict
   * - R34
     - R32's sign-off folder
     - the power of 2.0 by unit and kind
     - (R32)
     - (R32)
     - (R32)
     - (R32)
     - (R32)
     - (R32)
     - 27.86 mW, of which 7.38 mW at the SRAM clock pins
   * - R35 A
     - 48a2721
     - GDS, views, sign-off, own checks
     - +138.1 ps
     - 0
     - +8.5 ps (FF, shift)
     - 0
     - 0, 0
     - 3,084.0 um2, 62.7%
     - SIGNOFF FAIL (record row only); floorplan check FAIL (164 pins off
       their 2.0 places)
   * - R35 B
     - 7d3daf2
     - GDS, views, sign-off
     - +156.7 ps
     - 0
     - +14.3 ps (FF)
     - 0
     - 0, 0
     - not recorded
     - SIGNOFF FAIL (record row only)
   * - R35 C
     - 33e70e8
     - GDS, views, sign-off, own checks
     - +145.8 ps
     - 0
     - +12.8 ps (FF, shift)
     - 0
     - 0, 0
     - 3,086.7 um2, 62.8%
     - SIGNOFF FAIL (record row only); spare report and model check FAIL
   * - R35 D
     - 8de6601
     - GDS, views, sign-off, own checks
     - +145.8 ps
     - 0
     - +16.1 ps (FF)
     - 0
     - 0, 0
     - not recorded
     - SIGNOFF FAIL (gate simulation, record row); model check FAIL
   * - R35 E
     - 6054be3, d983c2f
     - GDS, views, sign-off, own checks
     - +136.8 ps
     - 0
     - +8.0 ps (FF, shift)
     - 0
     - 0, 0
     - 3,092.5 um2, 62.8%
     - SIGNOFF FAIL (record row only); every own check passed
   * - R36
     - 21d0b81
     - 1.0 to 1.3, 2.0 and 2.1 from a clean clone: GDS, views, sign-off,
       own checks, recorded
     - +136.8 ps
     - 0
     - +8.0 ps (FF, shift)
     - 0
     - 0, 0
     - 3,092.5 um2, 62.8%
     - SIGNOFF PASS (1.0, 1.1, 1.2, 1.3, 2.0 and 2.1), ``make signoff``
       passed
   * - R37
     - c61f1a4
     - as R36, from a clean clone of the release commit
     - +136.8 ps
     - 0
     - +8.0 ps (FF, shift)
     - 0
     - 0, 0
     - 3,092.5 um2, 62.8%
     - SIGNOFF PASS (1.0, 1.1, 1.2, 1.3, 2.0 and 2.1), ``make signoff``
       passed, figures equal to R36's
   * - R38
     - c61f1a4
     - 2.1 with the release bars, on R37's layout
     - +136.8 ps
     - 0
     - +8.0 ps (FF, shift)
     - 0
     - 0, 0
     - 3,092.5 um2, 62.8%
     - SIGNOFF PASS, release (2.1)
   * - R39
     - 395a698
     - 2.1 read as handed off on R37's layouts: power-up test, model trace,
       clock report in one transition scale; no layout built
     - +136.8 ps
     - 0
     - +8.0 ps (FF, shift)
     - 0
     - 0, 0
     - 3,092.5 um2, 62.8%
     - no sign-off run; every changed own check passed, and each new case
       failed as it must
   * - R40
     - 8269eae
     - 1.0 to 1.3, 2.0 and 2.1 from a clean clone: GDS, views, sign-off,
       own checks, recorded
     - +136.8 ps
     - 0
     - +8.0 ps (FF, shift)
     - 0
     - 0, 0
     - 3,092.5 um2, 62.8%
     - SIGNOFF PASS (1.0, 1.1, 1.2, 1.3, 2.0 and 2.1), ``make signoff``
       passed, figures equal to R37's

Runs of release 3.0
===================

These runs lay out the 3.0 RTL from synthesis in the 3:2 slot (*polar_tx
implementation*, section Release 3.0 in the 3:2 slot). R41 to R43 were made
in the working build. Area is the standard-cell area and the utilization of
the core with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - verdict
   * - R41 large-east
     - b216a22 (``make small-trials``)
     - trial: placement and global route, no tree or spares
     - +111.8 ps (clk_tx), +32.0 ps (clk_half), placed
     - 0
     - not timed
     - 0
     - not routed
     - not recorded (19,390 cells), 51.98% at the floorplan
     - not chosen: 525 um2 more die
   * - R41 small-east
     - b216a22
     - as R41 large-east
     - +102.5 ps (clk_tx), +41.9 ps (clk_half), placed
     - 0
     - not timed
     - 0
     - not routed
     - not recorded (19,339 cells), 54.94% at the floorplan
     - chosen
   * - R41 large-middle
     - b216a22
     - as R41 large-east
     - +74.6 ps (clk_tx), +13.2 ps (clk_half), placed
     - 0
     - not timed
     - 0
     - not routed
     - not recorded (19,343 cells), 51.98% at the floorplan
     - not chosen: 18.8 ps less slack
   * - R42 first
     - working tree before b216a22
     - placement: the spare plan stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - no cluster led by clk_tx; fixed in the spare plan
   * - R42
     - 8cc2869
     - GDS, views, checksums
     - +128.4 ps (flow's timer)
     - 0
     - +13.4 ps (FF, shift)
     - 0
     - 0, 0
     - 3,051.4 um2, 59.0%
     - ``eco/release_3.0.sha256``
   * - R43
     - 8cc2869
     - sign-off with ``--record``, own checks, trace
     - +133.5 ps
     - 0
     - +12.3 ps (FF, shift)
     - 0
     - 0, 0
     - 3,051.4 um2, 59.0%
     - SIGNOFF PASS (3.0); every own check passed
   * - R44
     - d42a3f8
     - 1.0 to 1.3, 2.0, 2.1 and 3.0 from a clean clone: GDS, views,
       sign-off, own checks, recorded
     - +133.5 ps
     - 0
     - +12.3 ps (FF, shift)
     - 0
     - 0, 0
     - 3,051.4 um2, 59.0%
     - SIGNOFF PASS (all seven levels), ``make signoff`` passed, figures
       equal to R43's
   * - R45
     - 729b24f
     - 3.0 with the release bars, on R44's layout
     - +133.5 ps
     - 0
     - +12.3 ps (FF, shift)
     - 0
     - 0, 0
     - 3,051.4 um2, 59.0%
     - SIGNOFF PASS, release (3.0)

Runs of release 3.1
===================

These runs lay out 3.0's synthesis again in 3.0's outline and pins with rows
in the south-east corner (*polar_tx implementation*, section Release 3.1 in
the same slot). R46 to R48 were made in the working build. Area is the
standard-cell area and the utilization of the core with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - verdict
   * - R46
     - 1ee2e93 (``make rows-cut-trials``, ``make rows-released``), 566cb70
       (``make rows-pin-trial``)
     - floorplans with the phase line at 260, 261 and 262 sites; the rows
       rule on 1.0 to 3.0
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - 260 and 261 sites lose their rows, 262 keeps them; 1.0 to 1.3 and
       3.0 have dead area
   * - R47 rows
     - 8c96b26 (``make rows-trials``)
     - trial: placement and global route, no tree or spares
     - +131.4 ps (clk_tx), +55.1 ps (clk_half), placed
     - 0
     - not timed
     - 0 (827)
     - not routed
     - not recorded, 54.94% at the floorplan
     - chosen
   * - R47 flush
     - 8c96b26
     - as R47 rows
     - +142.1 ps (clk_tx), +56.7 ps (clk_half), placed
     - 0
     - not timed
     - 0 (3,430)
     - not routed
     - not recorded, 54.94% at the floorplan
     - not chosen: congestion, wire
   * - R48 first
     - working tree before 8c96b26
     - placement: the spare stage stopped
     - not timed
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
     - clk_tx kept three spare flops; eight planned a domain
   * - R48
     - 8c96b26
     - GDS, views, sign-off without ``--record``, own checks
     - +150.4 ps
     - 0
     - +12.9 ps (FF)
     - 0 (1,005)
     - 0, 0
     - 3,070.2 um2, 59.9%
     - every item passed but ``record``, which had no 3.1 row; every own
       check passed; ``eco/release_3.1.sha256``
   * - R49
     - 01dcd84
     - 1.0 to 1.3, 2.0 to 3.0 and 3.1 from a clean clone: GDS, views,
       sign-off, own checks, recorded
     - +150.4 ps
     - 0
     - +12.9 ps (FF)
     - 0 (1,005)
     - 0, 0
     - 3,070.2 um2, 59.9%
     - SIGNOFF PASS (all eight levels), ``make signoff`` passed, 3.1's
       figures equal to R48's
   * - R50
     - 947c9eb
     - 3.1 with the release bars, on R49's layout
     - +150.4 ps
     - 0
     - +12.9 ps (FF)
     - 0 (1,005)
     - 0, 0
     - 3,070.2 um2, 59.9%
     - SIGNOFF PASS, release (3.1)

Runs of releases 1.3.2, 2.2 and 3.2
===================================

These runs mend the capture and status logic of the three slot releases
(*polar_tx specification*, section Releases 1.3.2, 2.2 and 3.2). R51 was
made in the working build, and its layouts are recorded at b614fcc. Area is
the standard-cell area and the utilization of the core with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - verdict
   * - R51 1.3.2
     - working tree, recorded at b614fcc
     - the fix in metal on 1.3, views, sign-off without ``--record``, own
       checks
     - +49.6 ps
     - 0
     - +10.2 ps (FF)
     - not rerouted (held)
     - 0, 0
     - 3,026.6 um2, 59.0%
     - every item passed but ``record``; ``eco/release_1.3.2.sha256``
   * - R51 2.2
     - working tree, recorded at b614fcc
     - GDS, views, sign-off without ``--record``, own checks
     - +114.2 ps
     - 0
     - +14.3 ps (FF)
     - 1 (896)
     - 0, 0
     - 3,089.0 um2, 62.8%
     - every item passed but ``record``; ``eco/release_2.2.sha256``
   * - R51 3.2
     - working tree, recorded at b614fcc
     - GDS, views, sign-off without ``--record``, own checks
     - +139.5 ps
     - 0
     - +13.2 ps (FF)
     - 4 (1,426)
     - 0, 0
     - 3,072.1 um2, 60.0%
     - every item passed but ``record``; ``eco/release_3.2.sha256``, after
       the spare legalization kept out of the pin strips
   * - R52
     - b614fcc
     - every release from a clean clone: GDS, views, sign-off, own checks,
       recorded
     - as R51
     - 0
     - as R51
     - as R51
     - 0, 0
     - as R51
     - SIGNOFF PASS (all eight levels), ``make signoff`` passed in 109 min
       16 s, every checksum matched, the three levels' figures recorded
   * - R53 first 2.2
     - c43c01b
     - 2.2 with the release bars, beside 1.3.2's, 3.2's and CI
     - as R51
     - 0
     - as R51
     - as R51
     - 0, 0
     - as R51
     - SIGNOFF FAIL on coverage: the compiler of the coverage build was
       killed for memory
   * - R53
     - c43c01b
     - 1.3.2, 3.2 and 2.2 (run again alone) with the release bars, on
       R52's layouts
     - as R51
     - 0
     - as R51
     - as R51
     - 0, 0
     - as R51
     - SIGNOFF PASS, release (1.3.2 30 passed, 3.2 29, 2.2 29), record 18 of
       18 each

Records
=======

.. list-table::
   :header-rows: 1

   * - run
     - record
     - decided
   * - R1
     - *R1: tap count and outline*
     - TAPS 5 and the 131.112 x 86.400 um core
   * - R2
     - *R2: first whole sign-off run*
     - the list of misses, the macro spacing fix, the two sign-off entries
   * - R3
     - *R3: sign-off run after the spacing fix*
     - the fixes of R2 work, and two pending rows must go
   * - R4
     - *R4: recorded run after the capture handshake fix*
     - the capture read-handshake fix, mutants over the bar, the recorded figures
   * - R5
     - *R5: first SIGNOFF PASS*
     - the block is signed off at this commit
   * - R6
     - *R6: first layouts of the reset-entry fix*
     - the outline is held in the settings, and repair needs more margin
   * - R7
     - *R7: repair margins and the first sign-off run*
     - the 80/16 ps margins, and the testbench must follow the new edges
   * - R8
     - *R8: recorded SIGNOFF PASS after F1*
     - the block is signed off again, and its figures are recorded
   * - R9
     - *R9: release run of 1.0*
     - release 1.0 passes the release bars at 036f144
   * - R10, R11
     - *R11: first route of the 1.1 ECO*
     - reuse only drivers that the layout holds, close the rows under clock
       wiring, hold the clock nets, shortest chains, a buffer on each return
       link
   * - R12, R13
     - *R12 and R13: clock sinks against 1.0*
     - a third more sinks on a leaf at most, registers at their siblings,
       clock nets fixed with their spacing rule, the comparison limits,
       escaped names
   * - R15
     - *R15: recorded SIGNOFF PASS of 1.0 and the ECO*
     - release 1.1 is signed off, and its figures are recorded
   * - R16
     - *R16: release run of 1.1*
     - release 1.1 passes the release bars at 23e32e2
   * - R17, R18
     - *R17 and R18: first layouts of release 1.2*
     - buffers sized from their own size up, clusters packed with a cluster
       added per cell out of reach, three ties a cluster, the bound on
       rerouted nets
   * - R19
     - *R19: recorded sign-off of releases 1.0, 1.1 and 1.2*
     - release 1.2 is signed off, and its figures are recorded
   * - R20
     - *R20: release run of 1.2*
     - release 1.2 passes the release bars at 1baac40
   * - R21
     - *R21: first layout of release 1.3*
     - the fix stage holds every other net, the except list names the 36
       nets with new V1 vias
   * - R23, R24
     - *R23: recorded sign-off of releases 1.0 to 1.3*
     - release 1.3 is signed off, and its figures are recorded; the own
       equivalence job is undecided on routed netlists
   * - R25
     - *R25: change lists, the 1.3 reference and probes*
     - the committed change lists, the 1.3 reference netlist and its twin,
       the clock-spacing places
   * - R26 to R29
     - *R26 to R29: recorded sign-off of release 1.3.1*
     - release 1.3.1 is signed off, its build repeats, and its figures are
       recorded
   * - R30
     - *R30: the two capture-row arrangements of 2.0, at global route*
     - the capture row along the north edge, for shorter AXI and capture
       nets and less congestion
   * - R31
     - *R31: first layouts and closure of release 2.0*
     - u_clkrst kept above the clock pin, 1.2's macro clock buffer sizes, the
       capture gate sized for its buffers, spares in the flow, an 8 ps model
       guard
   * - R32, R33
     - *R32 and R33: recorded sign-off and release run of release 2.0*
     - release 2.0 is signed off, its layout repeats from a clean clone, and
       its figures are recorded
   * - R34
     - *R34: power of release 2.0 by unit and kind*
     - the SRAM clock pins are 7.38 of the design's own 13.86 mW, charged on
       every edge whether the port is enabled or not
   * - R35
     - *R35: first layouts and closure of release 2.1*
     - pins from 2.0's table, six spare flops planned, ICGx5 gates, tie-stub
       mending, the root gate held open in a power-up reset, 2.1's own
       model-check list
   * - R36 to R38
     - *R36 to R38: recorded sign-off and release run of release 2.1*
     - release 2.1 is signed off, 1.0 to 2.0 rebuild to their checksums,
       its layout repeats from a clean clone, and its figures are recorded
   * - R39, R40
     - *R39 and R40: the 2.1 hand-off read again, power-up erratum, models,
       clocks*
     - 1.x and 2.0 miss A+3 by one edge when the root gate's enable flop
       powers up at 0; the models' output checks at SS lose the reference
       spread less the derate the arcs leave out; SRAM pins read in their
       own 20% to 80%
   * - R41
     - *R41: first synthesis of 3.0, both outlines and both arrangements*
     - the smaller outline and the delay lines toward the east edge
   * - R42, R43
     - *R42 and R43: layout, closure and working sign-off of release 3.0*
     - a spare cluster for a domain that leads nowhere; the layout closes
       without a change; the model's shift SS ``pa`` setup is 0.2 ps over
       2.0's list for the traced cause; IR at the capture row
   * - R44, R45
     - *R44 and R45: recorded sign-off and release run of release 3.0*
     - release 3.0 is signed off, 1.0 to 2.1 rebuild to their checksums,
       its layout repeats from a clean clone, and its figures are recorded
   * - R46 to R48
     - *R46 to R48: the lost corner of 3.0, the 3.1 trials and the 3.1
       layout*
     - the cut drops a piece under the minimum row length plus two sites;
       1.0 to 1.3 and 3.0 have dead area; the rows arrangement; eight spare
       flops planned a domain; 3.1 closes without another change
   * - R49, R50
     - *R49 and R50: recorded sign-off and release run of release 3.1*
     - release 3.1 is signed off, 1.0 to 3.0 rebuild to their checksums,
       its layout repeats from a clean clone, and its figures are recorded
   * - R51 to R53
     - *R51 to R53: the capture and status mends in releases 1.3.2, 2.2,
       3.2*
     - a bus reset drops a waiting capture start, STATUS crosses as codes,
       1.3.2 meets its power-up edges; 1.3.2 in metal with its root gate's
       enable taken ahead of the hold buffers; 3.2's spares kept out of the
       pin strips

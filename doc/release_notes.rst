=========================
polar_tx release notes
=========================

Releases 1.3.2, 2.2 and 3.2
===========================

Releases 1.3.2, 2.2 and 3.2 replace 1.3.1, 2.1 and 3.1 in the present,
next and cost-reduced slots, as the same levels (``polar_tx_metal``,
``polar_tx_low_power`` and ``polar_tx_small_rows``) with the same boundary,
pins, ID (0x50540003), clocks, modes and limits. Each mends two faults that
every release before it has, and 1.3.2 a third (*polar_tx specification*,
section Releases 1.3.2, 2.2 and 3.2). 1.3.2 is made in metal on the spare
cells of the 1.3 layout, so the present revision changes V1 to M7 only, and
2.2 and 3.2 are laid out again from synthesis. ``make`` still rebuilds 1.0
to 1.3, and 1.3 is rebuilt to its checksums as the base of 1.3.2.

.. list-table::
   :header-rows: 1

   * - fault, in the releases before
     - mend
     - test (``make status-tests``, and ``make status-tests-fail`` on the
       RTL before)
   * - A capture start that waits for transmission survived a bus reset:
       CAP_BUSY stayed 1, CAP_AMP answered SLVERR, and a capture ran once
       TX_EN was set, with no start written since the reset
     - a link clear under the datapath clear ends a waiting capture
     - ``tests/reset/capture_reset_tb.sv``, at the ports: STATUS 0x04 after
       the bus reset and 0x0A later before the mend, CAP_BUSY 0, OKAY and
       no capture after it
   * - CAP_BUSY and CAP_DONE crossed to aclk as two independent flags, so a
       read at the last pair could show both 0 (0x06, 0x02, 0x0A) or both
       1; TX_ACTIVE and TX_IN_RESET likewise at transmit-reset entry
     - both pairs cross as codes in which one bit changes at a time
     - ``tests/reset/status_code_tb.sv``, the register file with the status
       wires 60 ps apart around every aclk phase: reads of 0x02, 0x0E, 0x4A
       and 0x08 before the mend, none after it
   * - 1.0 to 1.3.1 and 2.0: with ``u_clkrst.root_enable`` at 0 at
       power-up, a reset from power-up left ``pa_*`` live on A+3 and
       ``dco_*`` up to A+6 (the power-up erratum)
     - 1.3.2 holds the clk_tx root gate open while ``tx_rst_n`` is low
     - ``tests/reset/power_up_tb.sv`` with ``root_enable`` at 0 and 1 on the
       1.3.2 RTL; ``make power-up-erratum`` still shows the erratum on the
       1.3 RTL

Layout and sign-off
-------------------

.. image:: polar_tx_3_2_layout.png
   :width: 400
   :alt: routed layout of polar_tx release 3.2 in run R51

The routed layout of 3.2 in run R51
(``build/polar_tx_small_rows/reports/final.png``, ``make rows-handoff``).
2.2's is ``doc/polar_tx_2_2_layout.png``, and the
spares that 1.3.2 and 1.3 use are marked in
``doc/polar_tx_1_3_2_spares_used.png`` and
``doc/polar_tx_1_3_2_spares_zoom.png``.

The three layouts were made in run R51 and rebuilt byte for byte by R52,
one ``make signoff`` with ``--record`` from a clean clone of b614fcc that
passed as a whole in 109 min 16 s (*polar_tx runs*, record R51 to R53). The
releases are commit c43c01b. The release runs R53 on c43c01b ended ``SIGNOFF
PASS`` for the three levels with the record compared and nothing open (2.2
on its second run, after the first lost its coverage build to a memory
kill), and the pending lists are empty. The figures below are R51's, with the
predecessor's in parentheses (1.3.1 from R26, 2.1 from R36, 3.1 from R48).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.3.2 (1.3.1)
     - 2.2 (2.1)
     - 3.2 (3.1)
   * - setup slack, func, SS / TT / FF
     - 0 ps or more
     - +49.6 / +163.8 / +228.5 ps (+137.0 / +274.0 / +310.3)
     - +114.2 / +224.5 / +269.5 ps (+136.8 / +241.6 / +281.5)
     - +139.5 / +221.3 / +265.4 ps (+150.4 / +227.0 / +270.4)
   * - hold slack, func, SS / TT / FF
     - 0 ps or more
     - +32.0 / +18.1 / +10.2 ps (+32.1 / +18.2 / +10.2)
     - +39.6 / +23.7 / +14.3 ps (+38.3 / +23.4 / +13.0)
     - +38.5 / +24.0 / +13.2 ps (+28.7 / +21.9 / +12.9)
   * - setup and hold slack, shift, SS / TT / FF
     - 0 ps or more
     - setup +5.08 / +5.29 / +5.40 ns, hold as func
     - setup +5.23 / +5.38 / +5.46 ns, hold +39.1 / +23.2 / +14.3 ps
     - setup +5.21 / +5.36 / +5.44 ns, hold as func
   * - power over the workload at TT, with 2 mW per SRAM
     - 23.5 mW (2.2, 3.2)
     - 27.93 mW, no target (27.93)
     - 22.43 mW, 23.16 mW with both delay lines from memory (22.39, 23.12)
     - 22.44 mW, 23.17 mW (22.37, 23.10)
   * - static IR drop
     - 3% (1.3.2), 1.5% in the block
     - 1.09% (estimate, as 1.3.1)
     - 0.58% (estimate)
     - 0.63% (estimate)
   * - insertion with the 5% late derate, func SS / FF
     - 350 ps clk_tx, 420 ps divided
     - clk_tx 344.1 / 194.5, clk_half 405.3 / 231.5, clk_qtr 360.3 /
       211.0 ps, as 1.3.1
     - clk_tx 315.5 / 182.6, clk_half 343.8 / 198.1, clk_qtr 341.8 /
       196.5 ps
     - clk_tx 334.7 / 188.9, clk_half 348.6 / 199.2, clk_qtr 337.3 /
       195.2 ps
   * - skew within a domain, SS; between ratios, worst pair
     - 80 ps; 80 ps, aim 60 ps
     - clk_tx 3.8, clk_half 62.5, clk_qtr 18.8, aclk 17.0 ps; 5.1 ps
     - clk_tx 10.2, clk_half 33.3, clk_qtr 29.1, aclk 16.6 ps; 20.1 ps
       (clk_qtr to clk_half)
     - clk_tx 10.8, clk_half 35.1, clk_qtr 23.9, aclk 6.7 ps; 21.4 ps
       (clk_tx to clk_qtr)
   * - clock-path transition, worst tree pin; SRAM clock pins, SS
     - 10% of the period, at most 100 ps (90 ps on clk_tx); aim 60 ps
     - 81.6 ps (``clkbuf_0_clk_tx/A``); 49.3 to 75.8 ps, as 1.3.1
     - 61.8 ps; 48.2 to 61.8 ps (input store 61.4 and 61.8 ps)
     - 78.6 ps (a clock root buffer's input); 48.2 to 59.6 ps
   * - clock sinks against the predecessor
     - 1 ps (1.3.2)
     - 1,927 sinks, none lost or new, 0.50 ps at most
     - new tree
     - new tree
   * - cells changed, nets of the fix
     - none, V1 to M7 only (1.3.2)
     - 0 added, removed, resized or moved; 39 nets, 11 spares (24 of 571
       used with 1.3's)
     - 17,984 synthesized, 1,813 hold buffers (1,940)
     - 17,918 synthesized, 1,803 hold buffers (1,734)
   * - scan chains
     - 8, one domain each, balanced
     - clk_half chain 1 one flop longer (252): ``busy_or_done`` between
       busy and ``stop_seen``
     - aclk 232, clk_half 275 / 275 / 275 / 273, clk_qtr 234 / 233, clk_tx
       186
     - aclk 232, clk_half 274 / 274 / 274 / 274, clk_qtr 234 / 233, clk_tx
       186
   * - spare cells
     - about 2%, 15 um
     - 571 (2.7%), 24 used
     - 28 clusters, 595 spares and 84 ties (3.1%), 14.37 um worst
     - 27 clusters, 579 spares and 82 ties (3.0%), 14.25 um worst
   * - fill (3.2)
     - at most 70% placed and routed
     - not applicable
     - not applicable
     - 57.10% at the floorplan, 61.36% placed, 65.21% routed
   * - equivalence
     - equivalent
     - reference EQUIVALENT to the 1.3.2 RTL (full proof); layout against
       the reference in sign-off
     - placed netlist equivalent to the 2.2 RTL
     - placed netlist equivalent to the 3.2 RTL
   * - mutants on the locked testbench, all / control; coverage
     - 85% / 70%; 90%
     - 90% / 100%; 100% / 98.97% (1.3.1: 98.95%)
     - 96.7% / 100%; 100% / 98.75%
     - 96.7% / 100%; 100% / 98.75%
   * - timing models against sign-off
     - never more slack than sign-off
     - none over; within the 1.x list
     - none over; within 2.0's list
     - none over; output checks at SS up to 18.9 ps below, within 3.2's
       list (3.0's with three entries at 19 ps)
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean

1.3.2's setup slack at SS falls from +137.0 to +49.6 ps on one path, from
``tx_rst_n`` into the clk_tx root gate's enable, which the gate now reads.
``tx_rst_n``'s budget counts from a leaf of the clk_tx tree and the gate
sits at its root, so the path has about 150 ps less time than a register
path. It is taken from the input buffer ahead of its two hold buffers; behind
them it failed by 27.9 ps (*polar_tx implementation*, section Release 1.3.2
in metal). 2.2's and 3.2's figures differ from 2.1's and 3.1's by the
placement of a new synthesis, whose netlists differ from their
predecessors' by 65 cells more (2.2) and 15 fewer (3.2).

What stays open:

* 2.2's input-store clock pins read 61.4 and 61.8 ps at SS and 1.3.2's up to
  75.8 ps, over the 60 ps aim and within the 100 ps limit, as in 2.1 and
  1.3.1; 3.2's ten pins are within the aim.
* 3.2's models read up to 18.9 ps less slack than sign-off at three output
  checks at SS, 0.2 to 0.9 ps over the 18 ps band, which 3.2's list allows;
  those three were not traced path by path.
* The status test is a zero-delay simulation with the wires 60 ps apart. It
  does not model a first stage that resolves late, and it does not try a
  skew near the one aclk period that the constraints allow, on which the
  order of the two bits rests.
* The spare legalization of 3.2 needed blockages over the halos and pin
  strips (*polar_tx implementation*, section Releases 2.2 and 3.2); the
  spare plan itself still places a cluster next to a pin strip.
* The earlier open points stand: SRAM estimates on typical-only views, no
  crosstalk analysis, compare points left to random cycles in the
  arithmetic units, the spares over 2%.

Release 3.1
===========

Release 3.1 is release 3.0 laid out again in the same 3:2 slot with the
south-east corner of the core in use, as the level ``polar_tx_small_rows``,
and replaces 3.0 in the cost-reduced revision with the boundary unchanged.
Its RTL is 3.0's and its netlist is 3.0's synthesis. The die, the macro
masters and every signal and supply pin are 3.0's, and the top takes new
GDS and timing models only. 3.0 planned a 14 um row piece east of the phase
line, but the row cut dropped it, so about 14 x 30 um of 3.0's core holds no
cell, tap or filler. ``make`` still rebuilds 1.0 to 1.3, and 2.0 to 3.0 to
their checksums. The review findings behind it are U1, U2 and V1 to V4
(*polar_tx design review*, section Review of release 3.0 and the plan of
release 3.1).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The delay-line pair two sites west of 3.0's places, so that 262
       sites (14.148 um) of rows reach the east edge from the phase line's
       halo
     - U1, V1: the cut keeps a piece only if it is at least the minimum row
       length plus two sites (14.108 um), measured between halo edges moved
       out to the site grid; 3.0's piece was 260 sites (R46)
   * - The gap rules of the floorplan script and of the floorplan check
       measure as the cut does, where the settings ask for it
     - V1: at 14 um on the macro coordinates they passed 3.0's piece
   * - A rows rule in the floorplan check: outside the macros with their
       halos the rows must cover the core, within a site and a row of each
       halo edge, and every intended piece is reported as built
     - U1, V3: nothing read the rows that the database holds
   * - Every signal pin from a table of 3.0's floorplan, the clock root box
       from the same floorplan, and the die, pins and supply pins compared
       with 3.0's floorplan; the abstract's size and pins compared with 3.0's
     - V2: the corner's rows move the placeable area's centroid 4.9 um
       east, and 3.0's pin rules on 3.1's floorplan moved 141 of the 232
       signal pins, ``clk_tx`` among them (R46)
   * - The 70% fill limit held on the routed layout too
     - V4: 3.0 is at 71.2% once routed
   * - The rows arrangement of the south band, not the pair flush with the
       east edge
     - a quarter of the first-route overflow, 3.4 mm less wire and a cooler
       worst gcell, with placed slack within 11 ps (R47)
   * - Eight spare flops planned a domain (3.0: six), the rule still four
     - a clk_tx cluster on the north edge was counted to clk_half by the
       cells near it, which left clk_tx three flops (R48)

The floorplan, pins, clock root, fill and spares are derived in *polar_tx
implementation*, section Release 3.1 in the same slot, and what changes for
the top is in *polar_tx integration notes*, section Release 3.1.

Layout and sign-off
-------------------

.. image:: polar_tx_small_rows_layout.png
   :width: 600
   :alt: routed layout of polar_tx release 3.1 in run R48

The routed layout of 3.1 in run R48, with rows and cells in the south-east
corner east of the phase line (``build/polar_tx_small_rows/reports/final.png``,
``make rows-handoff``).

Run R48 is 3.1's layout built from 3.0's synthesis in the working build,
with its sign-off run and every own check of 3.0 on it. Run R49 is one
uninterrupted ``make signoff`` with ``--record`` from a clean clone of
01dcd84 with an empty home folder, on 8 threads, which rebuilt 1.0 to 3.0 to
their checksums and 3.1 to R48's, byte for byte, and ended ``SIGNOFF PASS``
for all eight levels, with every own check, equivalence job, differential
simulation and fault, power table and power-up run passing, in 78 min 23 s
(record R49). Its recorded figures of 3.1 equal R48's, and those of the
other levels did not change. The figures below are 3.1's from R48 beside
3.0's from R43.

Release 3.1 is commit 947c9eb. The release run R50 (the sign-off command
with the release bars on the 3.1 configuration, in R49's clone brought to
947c9eb) ended ``SIGNOFF PASS`` with 29 checks passed, the record compared
(18 of 18) and nothing open. The pending lists are empty.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.1, R48
     - release 3.0, R43
   * - die area, outline
     - 3.0's, 9,580 to 9,582 um2
     - 9,580.8 um2, 119.880 x 79.920 um, pins and supply pins as 3.0
     - 9,580.8 um2
   * - starting utilization, placeable fill
     - 54.9% within a point, 57.1% within two points, at most 70% placed
       and routed
     - 54.94%, 57.06% at the floorplan, 61.36% placed, 65.17% routed, in
       4,711.1 um2 of rows
     - 54.94%, 62.71% at the floorplan, 67.14% placed, 71.19% routed, in
       4,294.1 um2 of rows
   * - core outside the halos without rows
     - none
     - none
     - 423.2 um2 (14.0 x 30.2 um east of the phase line)
   * - power over the workload at TT, with 2 mW per SRAM
     - 23.5 mW
     - 22.37 mW; 23.10 mW with both delay lines served from memory
     - 22.39 mW; 23.12 mW
   * - setup slack, func, SS / TT / FF
     - 0 ps or more
     - +150.4 / +227.0 / +270.4 ps
     - +133.5 / +231.8 / +274.4 ps
   * - hold slack, func, SS / TT / FF
     - 0 ps or more
     - +28.7 / +21.9 / +12.9 ps
     - +37.2 / +22.5 / +14.6 ps
   * - setup and hold slack, shift, SS / TT / FF
     - 0 ps or more
     - setup +5.20 / +5.35 / +5.43 ns, hold +28.7 / +20.7 / +12.9 ps
     - setup +5.22 / +5.37 / +5.45 ns, hold +37.2 / +19.7 / +12.3 ps
   * - insertion delay with the 5% late derate, SS / FF, func (shift)
     - 350 ps clk_tx, 420 ps divided
     - clk_tx 313.7 / 177.8 ps (315.7 / 178.7), clk_half 311.5 / 179.7 ps
       (313.5 / 180.5), clk_qtr 325.1 / 187.9 ps (327.1 / 188.8)
     - clk_tx 303.1 / 177.1 ps, clk_half 323.4 / 180.0 ps, clk_qtr 320.9 /
       187.9 ps
   * - skew within a domain, SS
     - 80 ps
     - clk_tx 12.7, clk_half 21.2, clk_qtr 30.5, aclk 2.9 ps
     - clk_tx 7.7, clk_half 31.2, clk_qtr 18.9, aclk 7.4 ps
   * - skew between exchanging ratios, every pair
     - 80 ps, aim 60 ps
     - 20.3 ps worst pair (clk_qtr to clk_half, SS)
     - 27.0 ps worst pair
   * - clock-path transition at every tree pin, SS and FF, both modes
     - 10% of the period, at most 100 ps (90 ps on clk_tx)
     - 61.6 ps worst (``u_align.u_amp.u_memory.u_write_gate.u_icg/CLK``, SS)
     - 71.4 ps worst, at the same pin
   * - SRAM clock pins, between 10% and 90% at SS
     - aim 60 ps
     - register files 54.1 to 59.1 ps, capture 48.2 to 48.5 ps
     - register files 54.5 to 57.6 ps, capture 48.3 to 48.7 ps
   * - static IR drop per rail
     - 1.5% in the block
     - 0.62% VDD, 0.63% VSS (estimate), worst at the amplitude line
     - 0.63% (estimate)
   * - hold buffers
     - none
     - 1,734
     - 1,643
   * - scan chains
     - 8, one domain each, balanced
     - aclk 232, clk_half 274 / 274 / 274 / 273, clk_qtr 234 / 233, clk_tx
       186; every chain shifted in simulation
     - the same lengths
   * - spare cells
     - about 2%, every logic cell within 15 um of a complete cluster, four
       flops a domain, inputs on tie stubs of their own
     - 26 clusters, 558 spares and 78 ties, 2.9%; 14.32 um worst; clk_tx 8,
       clk_half 12, clk_qtr 10, aclk 8 flops
     - 24 clusters, 514 spares and 74 ties, 2.7%
   * - synthesized cells, SLVT share
     - 40,000, 35%
     - 17,933 (3.0's netlist), 5.8%
     - 17,933, 5.3%
   * - mutants caught on the 1.3 testbench, all / control; line and branch
       coverage
     - 85% / 70%; 90%
     - 96.7% (29 of 30) / 100%; 100% and 98.73%
     - the same
   * - equivalence of the placed netlist with the 3.0 RTL
     - equivalent
     - equivalent
     - equivalent
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - timing models against sign-off, both modes, SS / TT / FF
     - never more slack than sign-off; 3.0's list
     - none over sign-off; output checks at SS up to 17.4 ps below it, all
       within 2.0's 18 ps
     - none over sign-off; up to 18.2 ps below it
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (R49; R50 with the release bars)
     - ``SIGNOFF PASS``

The ten SRAM clock pins of 3.1 with the driver of each, from the clock
report of R48 (transition between 10% and 90%, and the late arrival with
the OCV derate, in ps):

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``u_in.u_store.u_macro/wclk``, ``rclk``
     - ICGx5p33DC
     - 54.4 / 319.2, 54.1 / 319.1
     - 28.0 / 183.3, 27.7 / 183.3
     - 54.4 / 321.2, 54.1 / 321.1
     - 28.0 / 184.2, 27.7 / 184.2
   * - ``u_align.u_amp.u_memory.u_macro/wclk``, ``rclk``
     - ICGx5p33DC
     - 59.1 / 295.6, 57.6 / 294.8
     - 32.5 / 166.0, 30.9 / 165.4
     - 59.1 / 297.6, 57.6 / 296.8
     - 32.5 / 166.8, 30.9 / 166.3
   * - ``u_align.u_phase.u_memory.u_macro/wclk``, ``rclk``
     - ICGx5p33DC
     - 57.5 / 300.6, 58.5 / 301.4
     - 31.2 / 174.3, 31.9 / 174.8
     - 57.5 / 302.6, 58.5 / 303.4
     - 31.2 / 175.1, 31.9 / 175.7
   * - ``u_cap.u_mem0`` to ``u_mem3.u_macro/clk``
     - BUFx8
     - 48.2 to 48.5 / 307.0 to 309.9
     - 25.3 to 25.7 / 176.8 to 179.7
     - 48.2 to 48.5 / 309.0 to 311.9
     - 25.3 to 25.7 / 177.6 to 180.5

Power by unit and kind over the workload at TT, in mW (``make
rows-power-table`` on R48, 3.0's from R43):

.. list-table::
   :header-rows: 1

   * - kind
     - 3.1
     - 3.0
   * - SRAM clock pins
     - 1.636
     - 1.636
   * - SRAM leakage and other pins
     - 0.920
     - 0.921
   * - assumed 2 mW per SRAM
     - 14.000
     - 14.000
   * - clock tree
     - 0.759
     - 0.769
   * - registers
     - 2.004
     - 2.006
   * - logic
     - 3.051
     - 3.059
   * - total
     - 22.370
     - 22.390
   * - total with both delay lines served from memory
     - 23.098
     - 23.118

The clock tree draws 0.010 mW less and the logic 0.008 mW less. Within the
logic the hold buffers draw 0.012 mW more (1,734 against 1,643) and the
repair buffers 0.031 mW less, though there are 55 more of them (1,608
against 1,553).

Rows of the released layouts
----------------------------

The rows rule was run on every released layout (``make rows-released``,
run R46), where it is reported and not held. The released layouts are not
changed:

* 1.0, 1.1, 1.2 and 1.3 have 231.6 um2 without rows, 13.6 x 17.0 um
  between the input store's halo and capture memory 0's halo, where the
  floorplan left 13.66 um (253 sites), under the cut's minimum; 1.0's
  floorplan expected such pieces to be dropped,
* 2.0 and 2.1 have rows wherever the rule asks for them,
* 3.0 has 423.2 um2 without rows, 14.0 x 30.2 um east of the phase line
  (section Release 3.0).

Open and weak points of 3.1, each with its cause in the records R46 to
R48:

* the amplitude line's write clock pin reads 59.1 ps at SS, 0.9 ps inside
  the 60 ps aim (3.0: 56.9 ps at that pin); its gate stands above the
  halo, beside its leaf buffer, and not in the pin strip as in 3.0, so its
  wire to the pin is longer; it was left as laid out,
* repair added 1,734 hold buffers, 91 more than 3.0, and func hold at SS
  is +28.7 ps against 3.0's +37.2 ps; every hold figure is positive,
* eight spare flops are planned a domain to keep four on clk_tx, since the
  plan and the stage count a cluster's domain in different ways; the
  spares take 2.9% of the logic cells against about 2%,
* the flush arrangement placed with 10.7 ps more slack on clk_tx and was
  not taken for its congestion; no third arrangement was tried,
* the open points of 3.0 that concern the flow stand for 3.1: the 8 ps
  model guard, the sign-off RTL comparison leaving compare points to random
  cycles, no crosstalk analysis, the SRAM paths, power and IR drop as
  estimates on typical-only views, and the power with both lines from
  memory derived as for 2.1.

Release 3.0
===========

Release 3.0 is the 2.1 function on the kit's 64 x 64 register files and
256 x 34 capture memories, in the 3:2 slot of the present transceiver's
cost-reduced revision, as the level ``polar_tx_small``. Its RTL is the 2.1
RTL with one patch of its own to the memory wrappers, with TAPS 5 and ID
0x50540003, and the testbench, its patches and its vectors are those of
1.3.1. It is laid out from synthesis with 2.1's flow choices in a die of
9,580.8 um2 (2.1: 11,500.6 um2), and draws the same 22.39 mW over the
sustained workload at TT (run R43). ``make`` still rebuilds 1.0 to 1.3, and
2.0 and 2.1 to their checksums. The review findings behind it are T1 to T5
(*polar_tx design review*, section The plan of release 3.0).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The capture memories are four fakeram7_256x34, each holding one
       33-bit pair in bits 32 to 0, bit 33 written 0; the delay lines are
       fakeregfile_64x64 with 6-bit word addresses, their rings still 43 and
       32 words
     - 31 bits of every capture word and 85 and 96 of the delay lines'
       words were never used; the macros take 2,202.5 um2 against 3,604.8
   * - The project's own model of fakeram7_256x34
     - the kit's Verilog model ORs the written data into the word
   * - The smaller of the two outlines that fit the slot, 119.88 x 79.92 um
       (3:2), with a starting utilization of 54.9% and a placeable fill of
       62.6% from the first synthesis
     - T3: it ended global routing with no overflow and placed with no
       worse timing at SS than 2.1 (R41)
   * - Capture row flush north and centred, input store in the south-west
       corner, delay lines side by side in the south band with 19 um
       between them and a 14 um row piece to the east edge
     - T1: the phase line's pins must face rows; the east pair placed with
       more slack than a centred one (R41)
   * - ``clk_tx`` at the centroid's x, moved along the south edge until the
       pin, u_clkrst's box and the path between them cross no macro, halo
       or pin strip
     - T2: the centroid can fall on the amplitude line or its pin strip
   * - Every SRAM clock driver sized for 60 ps between 10% and 90% at SS:
       ICGx5p33DC at the six register-file pins, BUFx8 at the four capture
       pins; the clock report lists all ten
     - T4: the aim covered only the register-file gates, and 2.1's read up
       to 62.0 ps
   * - A spare cluster of its own for a domain that leads in no cluster
     - clk_tx led in none of 3.0's first 20 clusters (R42)
   * - The differential simulation of the 2.1 and 3.0 RTL, with a capture
       bit moved to bit 33 and address bit 4 lost as its faults
     - the ports must equal 2.1's; T5: each fault must show in the short
       form that CI runs
   * - The model check of 3.0 reads 2.0's list with shift SS ``pa`` setup
       at 19 ps
     - its model reads 18.2 ps below sign-off there, 0.2 ps beyond the
       list, for the traced cause of 2.1's output checks (R43)

The patch is ``eco/small/rtl.patch`` (*polar_tx specification*, section
Release 3.0). The outline, floorplan, pins, clock root, SRAM clock sizes,
grid and spares are derived in *polar_tx implementation*, section Release
3.0 in the 3:2 slot, and the pin map, supply pins and IR split for the top
are in *polar_tx integration notes*, section Release 3.0.

Layout and sign-off
-------------------

.. image:: polar_tx_small_layout.png
   :width: 600
   :alt: routed layout of polar_tx release 3.0 in run R43

The routed layout of 3.0 in run R43, with the capture row along the north
edge, the input store in the south-west corner and the two delay lines in
the south band toward the east (``build/polar_tx_small/reports/final.png``,
``make small-handoff``).

Run R43 is 3.0's layout built from synthesis in the working build and its
sign-off run with ``--record``, which ended ``SIGNOFF PASS`` with 28 checks
passed, and every own check of 2.1 on it. Run R44 is one uninterrupted
``make signoff`` with ``--record`` from a clean clone of d42a3f8 with an
empty home folder, on 8 threads, which rebuilt 1.0 to 2.1 to their
checksums and 3.0 to R43's, byte for byte, and ended ``SIGNOFF PASS`` for
all seven levels, with every own check, equivalence job, differential
simulation and fault, power table and power-up run passing, in 75 min 40 s
(record R44). Its recorded figures equal R43's. The figures below are 3.0's
from R43 beside 2.1's from R36.

Release 3.0 is commit 729b24f. The release run R45 (the sign-off command
with the release bars on the 3.0 configuration, in R44's clone brought to
729b24f) ended ``SIGNOFF PASS`` with 29 checks passed, the record compared
(18 of 18) and nothing open. The pending lists are empty.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0, R43
     - release 2.1, R36
   * - die area, outline
     - 10,500 um2, 3:2 within 1%
     - 9,580.8 um2, 119.880 x 79.920 um, 3:2
     - 11,500.6 um2 (4:3 slot)
   * - starting utilization, placeable fill
     - 54.9% within a point, 62.6% within two points, at most 70% placed
     - 54.94%, 62.71% at the floorplan and 67.14% placed
     - 58.70%, 52.84% and 56.71%
   * - power over the workload at TT, with 2 mW per SRAM
     - 23.5 mW
     - 22.39 mW; 23.12 mW with both delay lines served from memory
     - 22.39 mW; 23.12 mW
   * - setup slack, func, SS / TT / FF
     - 0 ps or more
     - +133.5 / +231.8 / +274.4 ps
     - +136.8 / +241.6 / +281.5 ps
   * - hold slack, func, SS / TT / FF
     - 0 ps or more
     - +37.2 / +22.5 / +14.6 ps
     - +38.3 / +23.4 / +13.0 ps
   * - setup and hold slack, shift, SS / TT / FF
     - 0 ps or more
     - setup +5.22 / +5.37 / +5.45 ns, hold +37.2 / +19.7 / +12.3 ps
     - setup +5.24 / +5.38 / +5.46 ns, hold +38.3 / +17.7 / +8.0 ps
   * - insertion delay with the 5% late derate, SS / FF, func (shift)
     - 350 ps clk_tx, 420 ps divided
     - clk_tx 303.1 / 177.1 ps (307.2 / 179.3), clk_half 323.4 / 180.0 ps
       (327.5 / 182.2), clk_qtr 320.9 / 187.9 ps (325.0 / 190.1)
     - clk_tx 314.0 / 181.7 ps, clk_half 320.8 / 186.6 ps, clk_qtr 314.1 /
       180.2 ps
   * - skew within a domain, SS
     - 80 ps
     - clk_tx 7.7, clk_half 31.2, clk_qtr 18.9, aclk 7.4 ps
     - clk_tx 9.6, clk_half 37.7, clk_qtr 12.5, aclk 8.4 ps
   * - skew between exchanging ratios, every pair
     - 80 ps, aim 60 ps
     - 27.0 ps worst pair (clk_qtr to clk_half, SS)
     - 31.2 ps worst pair
   * - clock-path transition at every tree pin, SS and FF, both modes
     - 10% of the period, at most 100 ps (90 ps on clk_tx)
     - 71.4 ps worst (``u_align.u_amp.u_memory.u_write_gate.u_icg/CLK``,
       SS); the ten SRAM clock pins 48.3 to 57.6 ps at SS
     - 62.0 ps worst (``u_in.u_store.u_macro/wclk``, SS)
   * - SRAM clock pins, between 10% and 90% at SS
     - aim 60 ps
     - register files 54.5 to 57.6 ps, capture 48.3 to 48.7 ps
     - register files 60.2 to 62.0 ps, capture 48.0 to 48.5 ps
   * - static IR drop per rail
     - 1.5% in the block
     - 0.63% (estimate), worst at the amplitude line
     - 0.58% (estimate)
   * - hold buffers
     - none
     - 1,643
     - 1,940
   * - scan chains
     - 8, one domain each, balanced
     - aclk 232, clk_half 274 / 274 / 274 / 273, clk_qtr 234 / 233, clk_tx
       186; every chain shifted in simulation
     - aclk 232, clk_half 275 / 275 / 275 / 272, clk_qtr 234 / 233, clk_tx
       186
   * - spare cells
     - about 2%, every logic cell within 15 um of a complete cluster, four
       flops a domain, inputs on tie stubs of their own
     - 24 clusters, 514 spares and 74 ties, 2.7%; 14.40 um worst; clk_tx 6,
       clk_half 13, clk_qtr 9, aclk 6 flops
     - 26 clusters, 554 spares and 79 ties, 2.9%
   * - synthesized cells, SLVT share
     - 40,000, 35%
     - 17,933, 5.3%
     - 17,919, 3.8%
   * - input samples per 9 clk_tx cycles, PA codes per clk_tx cycle
     - 2.0, 2.0
     - 2.0, 2.0
     - 2.0, 2.0
   * - mutants caught on the 1.3 testbench, all / control
     - 85% / 70%
     - 96.7% (29 of 30) / 100%
     - 96.7% (29 of 30) / 100%
   * - line and branch coverage of the 1.3 testbench
     - 90%
     - 100% and 98.73%
     - 100% and 98.73%
   * - differential simulation of the 2.1 and 3.0 RTL, every port on every
       clock edge
     - no difference
     - none, over every delay 0 to 127 on both lines with 64 seeds; both
       wrapper faults fail it in both forms
     - (none)
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - timing models against sign-off, both modes, SS / TT / FF
     - never more slack than sign-off (1 ps rounding)
     - none over sign-off; output checks at SS 5.3 to 18.2 ps below it
     - none over sign-off; up to 17.97 ps below it
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (R43, R44; R45 with the release bars)
     - ``SIGNOFF PASS``

The ten SRAM clock pins of 3.0 with the driver of each, from the clock
report of R43 (transition between 10% and 90%, and the late arrival with
the OCV derate, in ps):

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``u_in.u_store.u_macro/wclk``, ``rclk``
     - ICGx5p33DC
     - 54.6 / 314.0, 54.5 / 313.9
     - 28.2 / 181.7, 28.1 / 181.6
     - 54.6 / 318.1, 54.5 / 318.0
     - 28.2 / 183.9, 28.1 / 183.8
   * - ``u_align.u_amp.u_memory.u_macro/wclk``, ``rclk``
     - ICGx5p33DC
     - 56.9 / 301.8, 55.2 / 301.0
     - 29.8 / 168.2, 28.0 / 167.6
     - 56.9 / 306.0, 55.2 / 305.1
     - 29.8 / 170.4, 28.0 / 169.8
   * - ``u_align.u_phase.u_memory.u_macro/wclk``, ``rclk``
     - ICGx5p33DC
     - 57.6 / 296.7, 57.4 / 296.9
     - 31.1 / 171.0, 30.9 / 171.2
     - 57.6 / 300.8, 57.4 / 301.0
     - 31.1 / 173.1, 30.9 / 173.3
   * - ``u_cap.u_mem0`` to ``u_mem3.u_macro/clk``
     - BUFx8
     - 48.3 to 48.7 / 305.2 to 308.2
     - 25.3 to 25.7 / 173.4 to 176.3
     - 48.3 to 48.7 / 309.3 to 312.3
     - 25.3 to 25.7 / 175.6 to 178.5

Power by unit and kind over the workload at TT, in mW (``make
small-power-table`` on R43, 2.1's from R36 in parentheses where it differs):

.. list-table::
   :header-rows: 1

   * - kind
     - 3.0
     - 2.1
   * - SRAM clock pins
     - 1.636
     - 1.636
   * - SRAM leakage and other pins
     - 0.921
     - 0.920
   * - assumed 2 mW per SRAM
     - 14.000
     - 14.000
   * - clock tree
     - 0.769
     - 0.788
   * - registers
     - 2.006
     - 2.007
   * - logic
     - 3.059
     - 3.042
   * - total
     - 22.390
     - 22.393
   * - total with both delay lines served from memory
     - 23.118
     - 23.121

The kit's tables for the new masters equal those of the old ones, so the
SRAM rows do not move. The clock tree draws 0.019 mW less on the smaller
die, and the logic 0.017 mW more.

Where each figure comes from is given in *polar_tx implementation*,
section Sign-off figures.

Open and weak points of 3.0, each with its cause in the records R41 to
R44:

* the model check holds 3.0 to 2.0's list except shift SS ``pa`` setup,
  where the model reads 18.2 ps below sign-off against the list's 18 ps;
  the trace on ``pa_code[6]`` gives the cause of 2.1's output checks (the
  reference register's clock spread, counted by sign-off from the late
  arrival and by a top from the mean, less the OCV derate that the arcs
  leave out), and 3.0's list widens that one check to 19 ps; it is
  pessimism, and no view was changed for it,
* the placeable fill of the smaller outline leaves 2.9 points to the 70%
  limit once placed (67.1%), against 13 points in 2.1, and the routed
  layout holds 71.2% of its rows (3,051.4 um2 of cells in 4,286.3 um2),
  over the limit that 3.1 holds once routed; the cause is the lost corner
  below, and a later ECO has little room,
* the row piece east of the phase line has no rows: the row cut dropped
  it, since at 260 sites (14.040 um) it was under the cut's minimum of
  14.108 um, and 423.2 um2 of the core (14.0 x 30.2 um) holds no cell, tap
  or filler; the floorplan check measured the piece on the macro
  coordinates and passed it (review row U1, record R46); release 3.1 uses
  the corner,
* the worst clock-path transition is 71.4 ps, at the input of the
  amplitude line's write gate (2.1: 62.0 ps at an SRAM pin), within the
  100 ps limit: both amplitude-line gates hang on a trunk net of the tree
  that a BUFx4 drives with nine loads, since the stage feeds each gate from
  the net above its nearest leaf buffer,
* no sign-off mutant survived in the new wrappers (the two drawn there
  were caught), so none was carried to the differential simulation; the
  one survivor, the datapath enable with ``tx_on`` stuck at 1, is 1.3's,
* the differential simulation's capture fault moves pair bit 31, since pair
  bit 32 (amplitude bit 16) is never 1 and a fault there could not show,
* the power with both lines from memory is derived as for 2.1, with the
  phase line's clock-pin power at 3/4 of the amplitude line's,
* the open points of 2.1 that concern the flow stand for 3.0: u_clkrst at
  the placeable centroid, the 8 ps model guard, the sign-off RTL comparison
  leaving 212 of 6,642 compare points to random cycles, no crosstalk
  analysis, and the SRAM paths, power and IR drop as estimates on
  typical-only views.

Release 2.1
===========

Release 2.1 is the 1.3 and 2.0 function in the 2.0 slot with less power, as
the level ``polar_tx_low_power``. Its RTL is the 1.3 RTL with one patch of
its own, with TAPS 5 and ID 0x50540003, and the testbench, its patches and
its vectors are those of 1.3.1. It is laid out from synthesis in exactly
2.0's outline, macro places, signal pins and supply pins, with 2.0's flow
and settings and a few settings of its own. Over the sustained workload at
TT it draws 22.39 mW against 2.0's 27.86 mW (run R36). ``make`` still
rebuilds 1.0 to 1.3 and 2.0 to their checksums. The review findings behind
it are P1 to P6 and N1 (*polar_tx design review*, section The plan of
release 2.1).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The delay lines pack three amplitude or four phase samples per
       64-bit word (43 and 32 words), and serve delays of 0 to 2 and 0 to 3
       from a history of registers, with the memory then idle
     - each access moved one sample in a 64-bit word, and the kit charges
       every clock edge at a register-file pin; the latency and every port
       stay 2.0's (P3)
   * - A clock gate of its own at each register-file clock pin, enabled on
       its port's accesses, at ICGx5, in place of 2.0's pin buffer
     - the SRAM clock pins were 7.4 of the design's own 13.9 mW (R34); P1:
       2.0's tree stage could not take a gated pin, so a setting does
   * - The clock-gate rule in reset covers gates in front of flops; the
       register-file gates stay shut in reset
     - P5: a reset issues no memory access
   * - The clk_tx root gate is held open while ``tx_rst_n`` is low
     - its enable flop powers up unknown, and at 0 a power-up reset reached
       ``pa_*`` one edge late (gate simulation, R35)
   * - Every signal pin placed from 2.0's pin table; the floorplan check
       compares the outline, macros, signal pins and supply pins with 2.0's
       floorplan
     - the top only exchanges views; 2.0's band placement moved 164 pins
       with 2.1's netlist (R35)
   * - Starting utilization 58.7% and placeable fill 52.8% restated
     - P2: the packing adds about 70 um2 of cells
   * - Six spare flops a domain planned, four still the rule
     - one cluster that the plan counts to aclk lies among clk_qtr cells
       (R35)
   * - Spare inputs reached through another spare input's pin are mended
       after routing
     - a metal fix must be able to cut each input alone (R35)
   * - The model check of 2.1 held seven output checks at SS at 24 ps; since
       R39 it holds 2.1 to 2.0's list
     - R35 read up to 20.3 ps less slack there; the released layout reads up
       to 17.97 ps, within 2.0's 18 ps, for causes traced in R39
   * - The floorplan and scan check runs on the layout tool
     - N1: the open tool stood in without a recorded failure
   * - A differential simulation of the 2.0 and 2.1 RTL at every port on
       every clock edge, and the power table by unit and kind
     - the port behaviour must equal 2.0's; P6: the power must hold with
       both lines served from memory

The patch is ``eco/low_power/rtl.patch`` (*polar_tx specification*,
section Release 2.1). Because the die, core, macro places, signal pins and
supply pins are 2.0's, the top only exchanges views (*polar_tx
implementation*, section Release 2.1 in the 2.0 slot). 2.1 replaces 2.0 in
the 4:3 slot.

Layout and sign-off
-------------------

.. image:: polar_tx_low_power_layout.png
   :width: 600
   :alt: routed layout of polar_tx release 2.1 in run R36

The routed layout of 2.1 in run R36, in 2.0's outline and macro places,
with the capture row along the north edge, the input store in the
south-west corner and the two delay lines in the east
(``build/polar_tx_low_power/reports/final.png``, ``make lp-handoff``).

Run R36 is one uninterrupted ``make signoff`` with ``--record``, from a
clean clone of 21d0b81 with an empty home folder, on 8 threads (56 min
42 s). It rebuilt 1.0, 1.1, 1.2, 1.3 and 2.0 byte for byte against their
hand-off checksums, then 2.1 against its own, and ended ``SIGNOFF PASS`` for
all six, with 28 checks passed for 1.0, 2.0 and 2.1 and 29 each for 1.1,
1.2 and 1.3. Every own check with its twin, every equivalence job, the
differential simulation and its fault, and the power table passed, so
``make signoff`` passed as a whole. The figures below are 2.1's from R36
beside 2.0's from R32, and ``runs/signoff.csv`` records them. The power of
2.0 by unit and kind is in record R34, the layouts that led to 2.1 in R35,
and 2.1's power table in R36.

Release 2.1 is commit c61f1a4. R37, the same ``make signoff`` from a clean
clone of c61f1a4, passed as a whole in 56 min 52 s with the same verdicts,
checksums and recorded figures. The release run R38 (the sign-off command
with the release bars on the 2.1 configuration, in R37's clone) ended
``SIGNOFF PASS`` with 29 checks passed, the record compared (18 of 18) and
nothing open. The pending lists are empty. CI passed on a clean clone of
c61f1a4 in 11 min 11 s (24 steps, beside R37).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1, R36
     - release 2.0, R32
   * - power over the workload at TT, with 2 mW per SRAM
     - 23.5 mW (goal of 2.1)
     - 22.39 mW; 23.12 mW with both delay lines served from memory
     - 27.86 mW
   * - setup slack, func, SS / TT / FF
     - 0 ps or more
     - +136.8 / +241.6 / +281.5 ps
     - +140.5 / +265.8 / +307.1 ps
   * - hold slack, func, SS / TT / FF
     - 0 ps or more
     - +38.3 / +23.4 / +13.0 ps
     - +30.8 / +23.2 / +14.0 ps
   * - setup and hold slack, shift, SS / TT / FF
     - 0 ps or more
     - setup +5.24 / +5.38 / +5.46 ns, hold +38.3 / +17.7 / +8.0 ps
     - setup +5.17 / +5.35 / +5.44 ns, hold +30.8 / +23.2 / +14.0 ps
   * - clock-path transition at every tree pin, SS and FF, both modes
     - 10% of the period, at most 100 ps (90 ps on clk_tx)
     - 61.2 ps worst (``u_in.u_store.u_write_gate.u_icg/GCLK``, SS); the
       six SRAM clock pins behind their gates 45.2 to 46.5 ps at SS in the
       SRAM model's 20% to 80%, 60.2 to 62.0 ps between 10% and 90% (R39),
       which makes ``u_in.u_store.u_macro/wclk`` the worst pin
     - 76.9 ps worst; the SRAM clock pins 40.5 ps at most
   * - insertion delay with the 5% late derate, SS / FF, func (shift)
     - 350 ps clk_tx, 420 ps divided
     - clk_tx 314.0 / 181.7 ps (318.4 / 184.1), clk_half 320.8 / 186.6 ps
       (325.1 / 188.9), clk_qtr 314.1 / 180.2 ps (318.5 / 182.5); the six
       SRAM clock pins 310.7 to 314.1 ps at SS
     - clk_tx 332.2 / 188.0 ps, clk_half 334.4 / 193.1 ps, clk_qtr 321.1 /
       184.7 ps
   * - skew within a domain, SS
     - 80 ps
     - clk_tx 9.6, clk_half 37.7, clk_qtr 12.5, aclk 8.4 ps
     - clk_tx 16.6, clk_half 25.4, clk_qtr 11.3, aclk 14.1 ps
   * - skew between exchanging ratios, every pair
     - 80 ps, aim 60 ps
     - 31.2 ps worst pair (clk_tx to clk_half, SS)
     - 20.4 ps worst pair
   * - static IR drop per rail
     - 1.5% in the block
     - 0.58% (estimate)
     - 0.75% (estimate)
   * - outline
     - 2.0's die, core, macros, signal and supply pins; 58.7% starting
       utilization within a point, placeable fill 52.8% within two points,
       at most 70% placed
     - 2.0's, each compared with 2.0's floorplan; 58.70%, 52.84% at the
       floorplan and 56.71% placed
     - 58.02%, 51.4% and 58.2%
   * - hold buffers
     - none
     - 1,940
     - 1,538
   * - scan chains
     - 8, one domain each, balanced
     - aclk 232, clk_half 275 / 275 / 275 / 272, clk_qtr 234 / 233, clk_tx
       186; every chain shifted in simulation
     - aclk 232, clk_half 251 / 251 / 251 / 250, clk_qtr 234 / 233, clk_tx
       186
   * - spare cells
     - about 2%, every logic cell within 15 um of a complete cluster, four
       flops a domain, inputs on tie stubs of their own
     - 26 clusters, 554 spares and 79 ties, 2.9%; 14.13 um worst; clk_tx 6,
       clk_half 11, clk_qtr 11, aclk 6 flops
     - 26 clusters, 550 spares and 78 ties, 3.0%; 14.56 um worst
   * - synthesized cells, SLVT share
     - 40,000, 35%
     - 17,919, 3.8%
     - 17,458, 5.1%
   * - input samples per 9 clk_tx cycles, PA codes per clk_tx cycle
     - 2.0, 2.0
     - 2.0, 2.0
     - 2.0, 2.0
   * - mutants caught on the 1.3 testbench, all / control
     - 85% / 70%
     - 96.7% (29 of 30) / 100%
     - 90% (27 of 30) / 100%
   * - line and branch coverage of the 1.3 testbench
     - 90%
     - 100% and 98.73%
     - 100% and 98.95%
   * - differential simulation of the 2.0 and 2.1 RTL, every port on every
       clock edge
     - no difference
     - none, over every delay 0 to 127 on both lines with 10 seeds; the
       packing fault fails it
     - (none)
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - timing models against sign-off, both modes, SS / TT / FF
     - never more slack than sign-off (1 ps rounding)
     - none over sign-off; output checks at SS up to 17.97 ps below it,
       within 2.0's listed 18 ps (R37, R39; R35 and R36 quoted 20.3 ps)
     - none over sign-off, within the listed limits
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (1.0 to 1.3, 2.0 and 2.1), ``make signoff`` passed
     - ``SIGNOFF PASS``

Where each figure comes from is given in *polar_tx implementation*,
section Sign-off figures.

Open and weak points of 2.1, each with its cause in the records R35 and
R36:

* the output checks of the timing models at SS read up to 17.97 ps less
  slack than sign-off, about 10 ps beyond the guard; R39 traced it to the
  reference register's clock spread, which sign-off counts from the late
  arrival and a top from the mean, less the OCV derate that the arcs leave
  out (*polar_tx integration notes*, section Output checks against
  sign-off); it is pessimism, and the views stay as released,
* the 1.x and 2.0 blocks keep the power-up behaviour that 2.1 fixes, now an
  erratum of those releases (*polar_tx specification*, section Reset
  sequencing): with the clk_tx root gate's enable flop powering up at 0, a
  reset applied at power-up reaches ``pa_*`` one edge late; their gate
  simulations passed with every seed, so none drew that state, and ``make
  power-up-erratum`` shows it on the 1.3 RTL,
* inside the delay lines the input valid has no gaps once the resampler
  runs, so the differential simulation at the ports cannot reach a gap in
  the middle of a word; the comparison of the lines alone (``make
  lp-diff-line``) covers such gaps, and a pointer fault that the port-level
  simulation passes fails it,
* no sign-off mutant survived in the new logic, so none was carried to the
  differential simulation; the one survivor, the datapath enable with
  ``tx_on`` stuck at 1, is 1.3's,
* the power with both lines from memory is derived from the workload's
  per-instance power with the phase line's clock-pin power at 3/4 of the
  amplitude line's; no workload with a phase delay of 4 or more was run
  through the power check,
* the spare plan asks for six flops a domain so that aclk keeps four, which
  adds flops in the other domains; the spares are 2.9% of the logic cells
  against about 2%, for the reason given for 2.0,
* the register-file gates are ICGx5, chosen for the 60 ps aim on the SRAM
  model's 20% to 80% reading; between 10% and 90% their pins read 60.2 to
  62.0 ps, up to 2.0 ps over the aim and within the 100 ps limit, and
  ICGx5p33DC would meet it (R39),
* the open points of 2.0 that concern the flow stand for 2.1: u_clkrst at
  the placeable centroid, the 8 ps model guard, the sign-off RTL comparison
  leaving 215 compare points to random cycles, no crosstalk analysis, and
  the SRAM paths, power and IR drop as estimates on typical-only views.

After the release
-----------------

Run R39 read 2.1 as handed off and changed no layout, view, RTL of a
released level or limit. The checksums of every release stay as they were.

* The power-up behaviour of 1.0 to 1.3.1 and 2.0 is written as an erratum
  of those releases, and a four-state RTL test from power-up with the root
  gate's enable flop at 0 runs in CI and ``make signoff``: it passes on the
  2.1 RTL and fails on the 1.3 RTL, with ``pa_*`` idle from A+4
  (``make lp-power-up``, ``make power-up-erratum``).
* The output checks of the 2.1 models at SS were traced on ``pa_code[6]``,
  and the released views read at most 17.97 ps below sign-off, so 2.1's
  model check is held to 2.0's list again. No release 2.1.1 was needed.
* The clock report and the gate sizes report scale every transition to 10%
  and 90% of the swing. The SRAM models give their pins between 20% and
  80%, which made a gate's output read 15 ps slower than the SRAM pin that
  it alone drives. A case with a 55 ps limit must count both input-store
  SRAM pins over it.
* The README became a short hand-off page, and its release sections moved
  here and into the implementation notes.

Run R40, one ``make signoff`` with ``--record`` from a clean clone of
8269eae with an empty home folder, rebuilt 1.0 to 2.1 to their checksums
and ended ``SIGNOFF PASS`` for all six (28 checks for 1.0, 2.0 and 2.1, 29
for 1.1 to 1.3), with every own check, the power-up runs and the model
check of 2.1 on 2.0's list passing, in 64 min 0 s. The recorded figures
came out equal to R37's.

Release 2.0
===========

Release 2.0 is the 1.3 function for the next transceiver's 4:3 slot of at
most 11,900 um2, as the level ``polar_tx_compact``. Its RTL is the 1.3 RTL
exactly as make writes it for 1.3, with TAPS 5 and ID 0x50540003, and the
testbench, its patches and its vectors are those of 1.3.1. It is a full
implementation from synthesis with the 1.0 flow and settings of its own, not
an ECO. Release 1.3.1 stays the release for the present transceiver, and
``make`` still rebuilds 1.0 to 1.3 to their checksums. The review findings
behind it are L1 to L7 (*polar_tx design review*, section The plan of
release 2.0).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A die of 123.822 x 92.880 um (11,500.6 um2) around a core of
       118.422 x 90.720 um, with margins of 2.70 um at the sides and 1.08 um
       top and bottom; 58.02% starting utilization, the placeable area
       filled to 51.4% at the floorplan and 58.2% on the final layout
     - the slot; L1, L2: the outline is sized on the placeable area, and
       1.0's margins give way
   * - The capture row along the north edge, spanning the core in two facing
       pairs with 25.70 um channels; the input store in the south-west
       corner; the delay lines midway below the row in the east
     - L7: 1.0's row and the AXI band need 150 um of north edge against
       118 um. Of the two trials at global route the north arrangement had
       the shorter AXI and capture nets and less congestion (R30)
   * - Floorplan, pins and power grid of its own; 1.x stage scripts changed
       only through settings with 1.x's defaults
     - L4: 1.0 to 1.3 must rebuild to their checksums
   * - Every ``pa_*`` and ``dco_*`` pin at its 1.x distance from the
       south-east corner
     - L6: the PA serializer abuts the east edge
   * - u_clkrst kept just north of the ``clk_tx`` pin, at the placeable
       area's centroid
     - placed freely its root gate went 46 um east, and clk_tx insertion in
       shift at SS reached 358.6 ps against 350 ps (R31)
   * - The macros' clock buffers at 1.2's sizes, and the capture gate at
       ICGx8DC
     - the clock-path transition limit of 1.2 holds from the first tree
   * - Spare clusters placed after detailed placement by 1.2's rules
     - a fix in metal needs them; 26 clusters, 3.0% of the logic cells
   * - Timing models with a guard of 8 ps (5 ps in 1.x)
     - without it a model read 6.1 ps more slack than sign-off at
       ``tx_rst_n`` in shift at SS
   * - The block's IR drop limit is 1.5% per rail, the top's share the other
       1.5%
     - L5: the drops of the levels add within 3%
   * - The floorplan check holds 2.0's outline figures, the macro-gap rule
       and the serializer pins, and fails on a delay line moved within a row
       piece of the other
     - L3, L5, L6

The die of 11,500.6 um2 is 16% smaller than 1.x's. Release 2.0 is commit
40e4d3e, and release 2.1 has since replaced it in the 4:3 slot with views
only.

Layout and sign-off
-------------------

.. image:: polar_tx_compact_layout.png
   :width: 600
   :alt: routed layout of polar_tx release 2.0 in run R32

The routed layout of 2.0 in run R32, with the capture row along the north
edge, the input store in the south-west corner and the two delay lines in
the east (``build/polar_tx_compact/reports/final.png``, ``make
compact-handoff``).

Run R32 is one uninterrupted ``make signoff`` with ``--record``, from a
clean clone of bcd2cfc with an empty home folder, on 8 threads (51 min
57 s). It rebuilt 1.0, 1.1, 1.2 and 1.3 byte for byte against their
hand-off checksums, then 2.0 against its own, and ended ``SIGNOFF PASS`` for
all five, with 28 checks passed for 1.0 and 2.0 and 29 each for 1.1, 1.2
and 1.3. Every own check with its twin and every equivalence job passed, so
``make signoff`` passed as a whole. The figures below are 2.0's from R32,
and ``runs/signoff.csv`` records them. The trials of the two capture-row
arrangements are in record R30 and the closure in R31.

The release run R33 (the sign-off command with the release bars on the 2.0
configuration, in R32's clone moved to 40e4d3e) ended ``SIGNOFF PASS`` with
29 checks passed, the record compared and nothing open. CI passed on a
clean clone of 40e4d3e in 9 min 57 s (14 steps).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0, R32
   * - setup slack, func, SS / TT / FF
     - 0 ps or more
     - +140.5 / +265.8 / +307.1 ps
   * - hold slack, func, SS / TT / FF
     - 0 ps or more
     - +30.8 / +23.2 / +14.0 ps
   * - setup and hold slack, shift, SS / TT / FF
     - 0 ps or more
     - setup +5.17 / +5.35 / +5.44 ns, hold +30.8 / +23.2 / +14.0 ps
   * - clock-path transition at every tree pin, SS and FF, both modes
     - 10% of the period, at most 100 ps (90 ps on clk_tx)
     - 76.9 ps worst (``u_clkrst.u_gate_qtr.u_icg/CLK``, shift SS); the
       SRAM clock pins 40.5 ps at most
   * - insertion delay from the clock pin with the 5% late derate, clk_tx
       sinks, SS / FF, func and shift
     - 350 ps
     - 332.2 / 188.0 ps in func, 335.7 / 189.7 ps in shift
   * - insertion delay with the late derate, divided sinks, SS / FF
     - 420 ps
     - clk_half 334.4 / 193.1 ps (shift 337.9 / 194.7), clk_qtr 321.1 /
       184.7 ps (shift 324.6 / 186.3)
   * - skew within a domain, SS
     - 80 ps
     - clk_tx 16.6, clk_half 25.4, clk_qtr 11.3, aclk 14.1 ps
   * - skew between exchanging ratios, every pair
     - 80 ps, aim 60 ps
     - 20.4 ps worst pair (clk_qtr to clk_tx, SS)
   * - static IR drop per rail
     - 1.5% in the block, the top's share the other 1.5%
     - 0.75% (estimate)
   * - outline
     - die at most 11,900 um2, 4:3 within 1%; the specification's core,
       margins, 58% starting utilization within a point, placeable fill
       51% within two points, at most 70% placed
     - die 123.822 x 92.880 um (11,500.6 um2, 1.3331:1), core 118.422 x
       90.720 um, margins 2.70 and 1.08 um, 58.02%, 51.4% at the floorplan
       and 58.2% on the final layout
   * - spare cells
     - about 2% of the logic cells, every logic cell within 15 um of a
       complete cluster, four flops a domain, inputs on tie stubs
     - 26 clusters, 550 spares and 78 ties, 3.0%; 14.56 um worst; clk_tx 4,
       clk_half 12, clk_qtr 9, aclk 5 flops; 1,650 inputs on 78 tie nets
   * - scan chains
     - 8, one domain each, balanced
     - aclk 232, clk_half 251 / 251 / 251 / 250, clk_qtr 234 / 233, clk_tx
       186 flops; every chain shifted in simulation
   * - synthesized cells
     - 40,000
     - 17,458 (21,324 placed with taps excluded)
   * - SLVT share
     - 35% of cells
     - 5.1%
   * - input samples per 9 clk_tx cycles, PA codes per clk_tx cycle
     - 2.0, 2.0
     - 2.0, 2.0
   * - mutants caught on the 1.3 testbench, all / control
     - 85% / 70%
     - 90% (27 of 30) / 100%
   * - line and branch coverage of the 1.3 testbench
     - 90%
     - 100% and 98.95%
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - timing models against sign-off, both modes, SS / TT / FF
     - never more slack than sign-off (1 ps rounding)
     - none over sign-off, every group within 10 ps below it or within its
       listed limit (8 ps guard)
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (1.0, 1.1, 1.2, 1.3 and 2.0), ``make signoff``
       passed

Where each figure comes from is given in *polar_tx implementation*,
section Sign-off figures.

Open and weak points of 2.0, each with its cause in the records R30 to R32
and the implementation notes (*polar_tx implementation*, section Release
2.0 in the 4:3 slot):

* the spares are 3.0% of the logic cells against about 2%: the rule holds
  over the pin strips, where hold and SRAM clock buffers land after the
  plan, and that takes more clusters (1.2 ended at 2.7%),
* u_clkrst stands at the placeable area's centroid (x 61.4 um), the place
  the floorplan can derive before any cell is placed; the trees' sinks have
  their centre of gravity 8 um east of it and 34 um north, and the caps
  hold with 14.3 ps (clk_tx, shift SS) and more to spare,
* the timing models carry an 8 ps guard, 3 ps more than 1.x's, since
  without it a model read 6.1 ps more slack than sign-off at ``tx_rst_n`` in
  shift at SS; the top sees that much more pessimism,
* the three mutants that 1.3's testbench misses stay (the datapath enable
  with ``tx_on`` stuck at 1, and two SRAM clock pins inverted); the
  testbench is locked for this release, so no test was added,
* the sign-off command's RTL comparison leaves 216 of 6,484 compare points
  to 20,000 random cycles, in the arithmetic units, as in 1.3,
* the new rules of the floorplan check (outline, die area, margins, fills,
  serializer pins, macro gaps) were each seen to fail once on a changed
  input, but only the macro-gap rule has a committed failing case,
* the spare report judges no clock wiring on 2.0, since there is no start
  layout, and its ``tie_stubs`` rule fails before the route stage, so it is
  judged on the final layout only,
* the congestion map of the trials counts route guides and reads higher
  than the router; it compares the trials, it is no absolute figure,
* no crosstalk analysis was run, and the SRAM paths, power and IR drop are
  estimates on the kit's typical-only views, as in 1.x,
* erratum, as in 1.x: with ``u_clkrst.root_enable`` at 0 at power-up, a
  reset applied from power-up makes ``pa_*`` idle on A+4 and ``dco_*`` on
  A+5 or A+6 (*polar_tx integration notes*, section Reset sequence); 2.1,
  which replaces 2.0, does not have it,
* the SRAM clock pins' 40.5 ps given before R39 is the SRAM model's own
  20% to 80% reading; between 10% and 90% they read up to 54.0 ps.

Release 1.3.1
=============

Release 1.3.1 is release 1.3 with a build that repeats and a corrected
sign-off record. The layout, GDS, views, spare map and ID (0x50540003) are
those of 1.3: the rebuilt ``final.def`` and ``final.odb`` match the
checksums of the handed-off 1.3 files, and the rebuilt GDS has the same
content on every layer. The top takes nothing new. The review findings
behind it are J1 to J7 and K1 to K6 (*polar_tx design review*, section
Release 1.3 and the plan of release 1.3.1).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The 1.1 ECO reads a committed change list (``eco/changes_1.1.txt``,
       the 43 registers of R15) instead of deriving it in the build.
       ``make eco-changes`` makes the list on demand and writes it only when
       nothing is truncated or undecided
     - J1: the build took the equivalence tool's truncated list as complete,
       and under load it named 24 registers, so a clean ``make signoff``
       built another 1.1 layout and stopped. On the 1.1 pair the generator
       still leaves 32 points undecided and fails; the committed list stands
       on ``make eco-equivalence``, the proof of the netlist patched from it
   * - Sign-off proves the 1.3 layout against a reference netlist made from
       the 1.3 RTL: synthesized with the 1.1 build choices, its 74 changed
       registers listed (``eco/metal/changes_1.3.txt``) and their cones put
       into the 1.1 patched netlist
       (``build/polar_tx_metal/1_reference.v``)
     - J2: the reference was the netlist written from the fixed layout, so
       the check compared the layout with itself. A swap of two inputs in
       the patch table now fails it
   * - ``make metal-equivalence`` proves that reference against the 1.3 RTL,
       with the 1.0, 1.1 and 1.3 synthesis stages as hints, and a twin with
       two inputs of one new cell swapped must be found different
     - J3: the job compared the routed netlist with the RTL, which the
       command's RTL check already does, and ended undecided on routed
       netlists, which failed ``make signoff`` alone. Its undecided runs
       stay in record R23
   * - ``eco_patch.py`` takes a prefix for new names (``eco11_`` by
       default, ``eco13_`` for the reference) and stops on any new name that
       the netlist already holds
     - K3: a second use on the 1.1 patched netlist could replace a 1.1 cell
       or short two drivers. The 1.1 patch is unchanged byte for byte
   * - ``eco/release_1.3.sha256`` holds the checksums of 1.3's
       ``final.def`` and ``final.odb``, and ``make metal-handoff`` checks the
       rebuilt layout against them
     - J6, K4: only 1.0 to 1.2 were held. The checksums come from the files
       handed off in R23. The GDS is stamped with the time of writing and is
       compared layer by layer
   * - Stages copy their results with ``cp``, which dates the copy when it
       is made
     - J5: Tcl's ``file copy`` dated the copy like its source, cut to whole
       seconds, so the 1.0 ECO database was older than its stamp and the
       stage ran three times in one ``make signoff``
   * - ``make metal-clock-spacing`` lists the places where metal lies inside
       a clock net's non-default spacing, with the coupling at SS, and the
       metal-only procedure gains two rules: a fix's reference comes from
       synthesis of its patched RTL, and its route keeps the clock spacing
       or the places are measured
     - J7: the router kept only the kit's spacing at places beside the
       fix's wires, with no figure for their coupling
   * - The fix stage's netlist of the layout is now ``8_metal_route.v``
     - it is no longer anyone's reference

Release 1.3.1 is commit 4854d23 and stays the release for the present
transceiver. It carries 1.3's transfer hold and saturating capture starts
and flag clears, made in metal and via layers alone on 11 spare gates and
two spare flops in two clusters of the 1.2 layout (section Release 1.3). The
build now reruns a stage only when the content of its inputs changes
(*polar_tx implementation*, section Repeatable builds).

Sign-off
--------

Runs R26 and R27 are each one uninterrupted ``make signoff`` with
``--record``, from a clean clone of 8a33ce2 with an empty home folder, on 8
threads (44 min each). Each rebuilt releases 1.0, 1.1, 1.2 and 1.3 byte for
byte against their hand-off checksums and ended ``SIGNOFF PASS`` for all
four, with 28 checks passed for 1.0 and 29 each for 1.1, 1.2 and 1.3. Every
own check with its twin and every equivalence job passed, so ``make
signoff`` passed as a whole, and the two runs gave the same checksums for
the four layouts and every 1.3 view (record R26). The rebuilt 1.3 GDS has
the same content as the handed-off one on all 39 layers. The figures below
are 1.3.1's from R26, which ``runs/signoff.csv`` records, and they equal
1.3's of R23. Figures that rest on the SRAMs' typical-only timing view are
estimates (every path through the SRAMs, power and IR drop).

R28, the same ``make signoff`` from a clean clone of the release commit
4854d23, passed as a whole in 40 min 35 s with the same verdicts and
checksums. The release run R29 (the sign-off command with the release bars
on the 1.3 configuration, in R28's clone) ended ``SIGNOFF PASS`` with 30
checks passed, the record compared and nothing open. The pending list is
empty. CI passed on a clean clone of 4854d23 in 8 min 58 s.

Releases 1.0, 1.1, 1.2 and 1.3 stay signed off as they were: 1.0 by run R8
and the release run R9 at 036f144, 1.1 by R15 and R16 at 23e32e2, 1.2 by R19
and R20 at 1baac40, and 1.3 by R23 and R24 at 784ba8a. ``make`` still
rebuilds all four byte for byte in their DEF and database.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3.1, R26
   * - setup slack, func, SS / TT / FF
     - 0 ps or more
     - +137.0 / +274.0 / +310.3 ps
   * - hold slack, func, SS / TT / FF
     - 0 ps or more
     - +32.1 / +18.2 / +10.2 ps (1.2: +35.6 / +21.9 / +13.6; the least is
       the new link at the aclk chain's end)
   * - setup and hold slack, shift, SS / FF
     - 0 ps or more
     - setup +5.08 / +5.40 ns, hold +32.1 / +10.2 ps
   * - clock-path transition at every tree pin, SS and FF, both modes
     - 10% of the period, at most 100 ps (90 ps on clk_tx)
     - 81.6 ps worst (``clkbuf_0_clk_tx/A``, clk_tx, func SS); the SRAM
       clock pins 56.8 ps at most, as in 1.2
   * - insertion delay from the clock pin with the 5% late derate, clk_tx
       sinks, SS / FF
     - 350 ps
     - 344.1 / 194.5 ps latest sink, as in 1.2
   * - insertion delay with the late derate, divided sinks, SS / FF
     - 420 ps
     - 405.3 / 231.5 ps latest sink; clk_qtr 360.3 / 211.0 ps; every sink
       within 0.5 ps of 1.2
   * - skew within a domain, SS
     - 80 ps
     - clk_tx 3.8, clk_half 62.5, clk_qtr 18.8, aclk 17.0 ps
   * - skew between exchanging ratios, every pair
     - 80 ps, aim 60 ps
     - 5.1 ps worst pair (58.3 ps with the OCV derates and no common-path
       credit)
   * - slew at register clock pins, TT
     - 60 ps
     - 36.3 ps (a spare flop's clock pin)
   * - spare cells used by the fix
     - no input open, no used spare on its ties only, every free spare tied
     - 13 of 571 (cluster 3: two flops, INV, AO32, AO21, OA21, NOR2, OA22,
       NAND2, NAND3; cluster 21: NAND2, AO21, AO32), all RVT but the flops;
       558 free, 2 spare flops left on aclk
   * - static IR drop per rail
     - 3% for the whole hierarchy
     - 1.09% in the block (estimate)
   * - outline
     - die 13,690 to 13,695 um2, 54% starting utilization, 3:2
     - die 144.072 x 95.040 um (13,692.6 um2), core 131.112 x 86.400 um,
       unchanged from 1.0
   * - synthesized cells
     - 40,000
     - 17,823 in the 1.3 reference netlist (the 1.1 patched netlist with the
       1.3 cones)
   * - SLVT share
     - 35% of cells
     - 5.8%
   * - input samples per 9 clk_tx cycles, PA codes per clk_tx cycle
     - 2.0, 2.0
     - 2.0, 2.0
   * - mutants caught on the 1.3 testbench, all / control
     - 85% / 70%
     - 90% (27 of 30) / 100% (20 of 20)
   * - line and branch coverage of the 1.3 testbench
     - 90%
     - 100% and 98.95%
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - size of the change: cells added / removed / resized / moved, nets
       rerouted
     - 0 / 0 / 0 / 0, 39 (the fix's own goals, derived from its patch)
     - 0 / 0 / 0 / 0, 39
   * - layers changed against 1.2, each merged
     - V1 to V6 and M2 to M7 only
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; M1, V7 to M9 and
       every base layer unchanged
   * - timing models against sign-off, both modes, SS / TT / FF
     - never more slack than sign-off (1 ps rounding)
     - none over sign-off, every group within 10 ps below it or within its
       listed limit
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (1.0, 1.1, 1.2 and 1.3), ``make signoff`` passed

Where each figure comes from is given in *polar_tx implementation*,
section Sign-off figures. The 1.3 layout has the 22,049 placed cells of 1.2, in their
places. The fix's route held every other net, 25,602 of them, and the clock
trees' cells and wires, and every 1.2 clock sink kept its insertion within
0.5 ps at SS and FF in both modes (the fix's clock sink comparison). The
AXI reads into RDATA[0] and RDATA[1] keep +288.0 and +270.6 ps at SS (1.2:
+355.1 and +353.6 ps), and the other touched paths are listed in the
implementation notes (*polar_tx implementation*, section Release 1.3 fix in
metal).

Open and weak points of 1.3.1, each listed with its cause in the run
records, these notes and the design review:

* the 1.1 change-list generator (``make eco-changes``) cannot complete: on
  the 1.0 and 1.1 syntheses the comparison stays truncated with 32 points of
  ``u_rsmp.pair`` undecided, three runs alike (record R25). The committed
  list is R15's 43 registers, and it stands on ``make eco-equivalence``, the
  proof of the netlist patched from it against the 1.1 RTL. The 1.3
  generator completes,
* the sign-off command's RTL comparison of 1.3 leaves 226 of 6,484 compare
  points to 20,000 random cycles, all in ``u_cordic``, ``u_dsm``,
  ``u_interp``, ``u_phase`` and ``u_rsmp``; none lies in the register file,
  where every register that 1.3 changes sits,
* the proofs of the ECO netlists keep a wall-time budget (1,800 s, against
  about 20 s of use), since under a budget in steps they end undecided; a
  loaded machine can stop the build there, never change a result,
* no mutant of the sign-off command landed in the new logic (SYNC_HOLD, the
  stale mark and the event rule); by hand, the 1.3 RTL with the 1.1 event
  rule fails the 1.3 testbench in its capture and store_flow runs, and the
  1.3 RTL without the stale mark fails it in reset_both (record R23),
* a start or clear written while a transmit reset still clears the link
  (TX_IN_RESET reads 1) is dropped, as in 1.1; the testbench requires it
  to be kept only once STATUS has shown TX_IN_RESET at 0,
* the plan named one new register; the saturating starts and clears need a
  second, the stale mark of the held copies, so the fix uses two of the four
  aclk spare flops and leaves two,
* the new link at the aclk chain's end holds by +10.2 ps at FF, the least
  of the block (1.2: +13.6 ps elsewhere),
* three nets of the patch gain branches without a new V1 via, so the
  [frozen] except list names 36 of its 39 nets,
* metal lies inside a clock net's non-default spacing at 12 places on 1.3,
  five of them beside the fix's new branches with 0.019 fF of coupling at
  most, and seven as in 1.2 (up to 2.8 fF, 15% of a leaf's wire); the
  kit's spacing rules pass and no crosstalk was measured (R25,
  ``make metal-clock-spacing``),
* carried over from 1.2: four logic cells in the top row beside the first
  capture memory's halo have no whole cluster within 15 um (15.08 to
  15.40 um), and the spares are 2.7% of the logic cells, not about 2%,
* sign-off's electrical check, given the transition limit on the 1.1
  layout, passed the 162 ps at the phase line's SRAM clock buffer, so the
  limit rests on the project's clock report, which failed that layout,
* as in 1.1 and 1.2: the longest scan chain is 251 flops, the clk_tx tree
  has 5.9 ps left to its cap with derate, the models carry a 5 ps guard,
  and the 1.1 ECO's synthesized netlist is the 1.0 netlist with the patch,
  proved against the patched RTL by the project's own equivalence job,
* the SRAM paths, the power and the IR drop are estimates on the kit's
  typical-only view, and the balancing step of the clock tree has never had
  to add a buffer,
* erratum, as in every release before 2.1: with ``u_clkrst.root_enable`` at
  0 at power-up, a reset applied from power-up makes ``pa_*`` idle on A+4
  and ``dco_*`` on A+5 or A+6, one edge later than specified; R and all
  after it are unchanged, and a top that holds its neighbours in the shared
  reset needs no action (*polar_tx integration notes*, section Reset
  sequence; ``make power-up-erratum``, record R39),
* the input store's SRAM clock pins read 75.8 ps at SS between 10% and 90%
  of the swing, over the 60 ps aim for which 1.2 sized their buffer and
  within the 100 ps limit; the 56.8 ps given for them before R39 is the
  SRAM model's own 20% to 80% reading.

Release 1.3
===========

Release 1.3 adds a field that holds settings transfers (CTRL[1], SYNC_HOLD)
and makes capture starts and flag clears saturate. It changes the block in
metal and via layers alone, from the spare cells of the 1.2 layout, so that
the transceiver's next revision changes only the upper masks (*polar_tx
implementation*, section Metal-only changes on 1.2). The function is given
in the specification (*polar_tx specification*, section Settings transfer)
and the interface (*polar_tx interface*, section Transfer hold). The review
findings behind it are S3, H2 and H3 (*polar_tx design review*).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - CTRL[1] is SYNC_HOLD: RW, reset 0, written with WSTRB[0]. While it is
       1, every settings write (CTRL, AMP_DELAY, PHASE_DELAY, ENV_GAIN,
       PHASE_GAIN, FREQ_OFFSET, a capture start or a flag clear) waits with
       SYNC_BUSY at 1, and a transfer in flight completes. The write that
       clears it sends every waiting write in one transfer, so PHASE_GAIN
       and FREQ_OFFSET written under the hold switch on the same
       ``dco_fword`` word (``eco/metal/rtl.patch``)
     - closes S3. Each write to an idle link started a transfer of its own,
       so PHASE_GAIN and then FREQ_OFFSET gave a few words with the new gain
       and the old offset. Firmware could avoid that only by writing both
       while SYNC_BUSY happened to be 1, for example after a write of CTRL
       with its present value
   * - SYNC_HOLD is cleared by the bus reset only. After a transmit reset
       under the hold, the full transfer waits for the release, with the
       clk_half side at its reset values (TX_EN 0, so no transmission) and
       SYNC_BUSY at 1
     - H2: a hold cleared with the link would let a transmit reset between
       the writes of PHASE_GAIN and FREQ_OFFSET release the gain alone,
       which is S3 again, and a CTRL write of 0x3 during the reset would be
       answered OKAY and read back 0x1
   * - Capture starts and flag clears saturate. A second start, or a second
       clear of one flag, written while the first waits for its transfer
       merges with it, and none written after a link clear is lost, in the
       first cycle after a reset included. A clear written under the hold
       acts at the release, so it also clears a flag set between the write
       and the release
     - H3, a fix of the behaviour of 1.1 and 1.2, which 1.0 shares: two
       starts, or two clears of one flag, written before their transfer
       started cancelled. No capture ran while CAP_DONE of the previous
       capture stayed 1, so firmware read old data as new, or the flag
       stayed set. This took a second write within one transfer in flight,
       and the hold would have made the window unbounded
   * - ID reads 0x50540003 (register map revision 3)
     - firmware uses SYNC_HOLD only when ID[15:0] is 3 or more. Releases 1.1
       and 1.2 both read 0x50540002

Nothing else changes: no port, clock, mode, memory or reset length, no
latency or throughput, and no clk_half or clk_tx logic. Firmware written for
1.1 and 1.2 that writes CTRL[1] as 0 runs unchanged on 1.3, apart from a start
or clear repeated before its transfer, which no longer cancels the first.

Layout and sign-off
-------------------

The fix is made in metal and via layers alone on the 1.2 layout, from 11
spare gates and two spare flops of the clusters beside the register file
(*polar_tx implementation*, section Release 1.3 fix in metal). The masks
V1 to V6 and M2 to M7 change, and no other: no cell is added, removed,
resized or moved, and M1, V7 to M9 and every base layer are those of 1.2.
SYNC_HOLD and the stale mark of the held copies join the end of the aclk
chain, which grows from 230 to 232 flops. Run R23 recorded the sign-off of
all four releases (*polar_tx runs*).

.. image:: polar_tx_layout.png
   :width: 600
   :alt: routed layout of polar_tx release 1.3 in run R23, with the spares that the fix uses marked

The routed layout of 1.3 in run R23, with the input store at the west
edge, the four capture memories along the north edge and the two delay
lines in the east. The 13 spare cells that the fix uses are marked in red,
in the register file's corner at the north-west, which the second picture
shows. Both are written from the 1.3 GDS by ``scripts/spare_picture.py``
(``make metal``).

.. image:: polar_tx_spares_used.png
   :width: 600
   :alt: the register file's corner of release 1.3 in run R23, with the 13 spares used marked

Open items of 1.3, each with its cause:

* the project's own equivalence job ends undecided on the routed netlist,
  as it does on 1.2's; the sign-off command's RTL comparison of the fixed
  layout with the patched RTL passed, with 226 of 6,484 compare points
  resting on 20,000 random cycles,
* the fix uses two of the four aclk spare flops, one more than planned,
  for the stale mark that the saturating events need,
* the new link at the aclk chain's end holds by +10.2 ps at FF, the least
  of the block.

Release 1.2
===========

Release 1.2 is commit 1baac40, signed off by run R19 and by the release
run R20 (*polar_tx runs*). It changes no function. It is the base
for the transceiver's next mask set: the 1.1 layout with tied-off spare
cells, so that a later fix needs metal and via layers alone, and with the
SRAM clock buffers sized under a new clock-path transition limit. It was
built as an ECO on the 1.1 routed layout (*polar_tx implementation*,
section Release 1.2 ECO). The review findings behind it are C1 to C4, D1 to
D4 and P1 to P11 (*polar_tx design review*).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A clock-path transition limit of 10% of each clock's period, at most
       100 ps, in ``constraints/polar_tx_clock_transition.sdc``, read after
       each mode's own constraints in 1.2 only. The file names no clock
     - C1: no limit was set, and the phase line's SRAM clock read 162 ps at
       SS. D4: a file that names clocks fails in the mode that lacks them
   * - The SRAM clock buffers of the phase line (BUFx4), the amplitude line
       and the input store (BUFx8) are BUFx16f. They read 51.3 to 55.4 ps
       at SS in place of 88.0 to 162.0 ps, and moved 0.5, 0.8 and 8.8 um to
       legal sites
     - C1: each buffer had the size of the nearest leaf buffer, not one for
       its load
   * - 27 spare clusters of 20 gates (two FAx1, MAJx2, AO32x1, OA332x1,
       AO332x1, AO21x1, OA22x2, OA21x2, INVx1, BUFx2, NAND2x1, NAND3x1,
       NOR2x1, NOR3x1, XOR2x2, XNOR2x2 in RVT; INVx1, NAND2x1, BUFx2 in
       LVT), 31 LVT SDFHx1 spare flops and 81 tie cells, placed with every
       1.1 cell locked
     - C2: the 1.1 change needed new cells on every layer. D3: the mix
       follows the 1.1 netlist's cell counts. D1: clusters may stand in
       the channels between the capture memories
   * - Each spare flop's clock hangs on a leaf of its clock domain, at least
       four in every domain, below the root or datapath gate. The flops are
       on no scan chain
     - D2: a metal change cannot hang a flop on a leaf near the clk_tx cap
       without breaking it, so the load is in place and judged in 1.2. P4:
       a flop behind a group's enable gate could not serve another group
   * - Spare inputs are tied to three ties a cluster, the inputs of each
       cell to different ties
     - in run R17 two ties a cluster let the router join two inputs of a
       full adder, so neither stub could be cut alone
   * - The spare-cell report, an own check on the 1.2 layout, and a twin with
       a cluster taken out. The clock report reads the limit at every tree
       pin at SS and FF in both modes, with a twin on the 1.0 layout
     - the rules of the plan, and C1
   * - ``make`` builds the views of 1.0, 1.1 and 1.2, and ``make signoff``
       runs sign-off and the own checks on all three
     - each release stays rebuildable and signed off as released

Open in 1.2:

* Four logic cells (``rebuffer1166``, ``hold3862``, ``rebuffer89``,
  ``hold4118``, in the top row beside the first capture memory's halo) have
  their nearest whole cluster at 15.08 to 15.40 um, over the 15 um rule. No
  free stretch wide enough for the spare flop lies within 15 um of them, and
  1.1 cells may not move. The spare-cell report lists them and holds them
  to 16 um.
* The spares are 2.7% of the placed logic cells (571 of 20,973), and 81 ties
  come on top, against the plan's "about 2%": the 15 um rule needs 27
  clusters of this mix.
* No ID bit can be changed by metal alone (P10), so firmware can tell a
  metal fix only where the fix changes the ID with spare gates.
* Sign-off's electrical check reads the transition limit (its effective
  constraints show it) and passed the 1.1 layout with 162 ps at the phase
  line's SRAM clock buffer when the limit was added to a 1.1 run, so the
  limit is judged by the project's clock report, which failed that layout.

Release 1.1
===========

Release 1.1 is commit 23e32e2, signed off by run R15 and by the release
run R16 (*polar_tx runs*). It adds the FREQ_OFFSET setting, through which the transceiver
applies its carrier frequency correction in the modulator, and ships timing
models that never read more slack than the block's own sign-off. It was
built as a functional ECO on the 1.0 routed layout (*polar_tx
implementation*, section Release 1.1 ECO). The review findings behind it are
M1, E1 to E6 and S1 to S9 (*polar_tx design review*).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - FREQ_OFFSET at 0x01C: RW, reset 0, bits [15:0], a two's-complement
       offset of 2^-24 turn per sample added to every frequency word before
       its saturation. It reaches the clk_half side with the settings
       transfer, and the shadow loads two cycles after the gain, so both
       take effect on the same ``dco_fword`` word (``eco/rtl.patch``)
     - the transceiver's frequency error correction is applied in the
       modulator. The field is 16 bits because ``s_axi_wdata[31:16]`` and
       ``s_axi_wstrb[3:2]`` are unread in 1.0 (E1), and the two-cycle load
       keeps gain and offset on one word (E2)
   * - The sum of the rounded product and the offset is 27 bits wide and
       saturates on its top bits
     - at full gain the rounded product alone spans 26 bits, and a 26-bit
       sum would saturate to the wrong end (E3)
   * - ID reads 0x50540002. ID[15:0] counts the revisions of the register
       map
     - firmware can tell the releases apart and knows when FREQ_OFFSET
       exists
   * - The 1.1 layout is the 1.0 layout with the patch: 617 cells added (433
       of the patch, the rest repair buffers), 168 removed, no 1.0 cell
       moved or resized, every clock net without new sinks kept wire for
       wire, 48 new sinks on 12 leaf nets of the 1.0 tree (run R14)
     - a late change to a handed-off block keeps everything outside the
       change
   * - Scan chains 0 to 4 are longer: 230, 251, 251, 251 and 250 flops, in
       place of 198, 247, 247, 247 and 246. Chains 5 to 7 are unchanged, and
       no chain changes its inversion
     - the 48 new flops join the shortest chains of their own clock domain
       (S7)
   * - Every timing model's input setup and hold arcs carry half the
       early-to-late spread at the reference register of their budget, and
       a 5 ps guard. Outputs carry the guard on their late arcs and lose it
       on their early ones. ``aresetn`` and the scan inputs in func have
       latency-free setup arcs, and the boundary constraints bound them as
       our sign-off does. The shares are 27.4, 19.5 and 15.2 ps on clk_tx,
       25.8, 18.5 and 14.5 ps on clk_qtr and 23.2, 16.8 and 13.2 ps on aclk
       at SS, TT and FF, and 27.1, 19.3 and 15.2 ps on scan_clk
     - M1 and E5: the 1.0 models read up to 28 ps more input slack than
       sign-off. A top path that closed on the 1.0 models by less than the
       share and the guard may now show a miss (S8)
   * - The model check fails any port group at which a model reads more
       than 1 ps over sign-off, in both modes at SS, TT and FF
     - M1, E5
   * - The project's own checks run on each layout into a folder of their
       own, and the ECO's crossing report is a report of its own
     - E6

Release 1.0 is unchanged: ``make`` rebuilds its database byte for byte,
which the ECO checks against the handed-off checksums before it starts.
Only the view writer and the model check changed for it, so its views
are now written the 1.1 way.


Release 1.0
===========

Release 1.0 is the first hand-off of polar_tx to the transceiver top. It is
signed off by run R8 and rebuilt by the release run R9 at the release
commit (*polar_tx runs*). The RTL was frozen at commit 9485978 and changed
once after that, for the reset-entry fault F1 and a fault that the review of
its fix found (F1.8). Every change since the freeze is listed below with its
reason. The findings are in the design review (*polar_tx design review*,
section After RTL freeze).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The divider keeps dividing through ``tx_rst_n`` and restarts one edge
       after the release. clk_half now pulses first on R+3 and clk_qtr on
       R+5, in the same phase as before. ``dco_*`` go idle by A+5 instead of
       A+3 (RTL, commit 3e8fedc)
     - F1: at reset entry both divided clocks ran at the clk_tx rate while
       their registers and memories still ran, so ``dco_*`` could change
       904 ps before the DCO interface captured them
   * - A capture that runs when the datapath clear is applied ends with
       CAP_BUSY and CAP_DONE at 0 (RTL, commit 3e8fedc)
     - F1.8: a bus reset or TX_EN cleared in mid-capture left the capture
       busy, and it later finished over pairs from before and after
   * - The interface gives the reset-entry edges, the behaviour of short
       pulses and of a second assertion, the memory contents after a reset,
       and the rule that a lone ``tx_rst_n`` release keeps the shared phase.
       The specification requires ``scan_en`` at 0 whenever ``scan_mode`` is
       0 and both resets after a test
     - F1 and the review of its fix (F1.3 to F1.7)
   * - The testbench checks the ``dco_*`` phase and the idle edges of
       ``pa_*`` and ``dco_*`` in every run. ``divider_phase`` asserts
       ``tx_rst_n`` at each divider phase in a compared stream, in a capture
       and in a capture read, ``reset_tx`` adds short pulses and a second
       assertion, ``capture`` a bus reset and TX_EN cleared in a capture, and
       ``reset_both`` a sweep of the bus release around R+17. The reset
       simulation repeats the reset at each phase
     - F1.1, and the covers that the review asked for
   * - The outline is held in the flow's settings (core 131.112 x 86.400 um,
       die 144.072 x 95.040 um)
     - the F1 netlist is 112 cells larger, and the outline derived from it
       gave a die of 13,703 um2, over the specification's die area goal
   * - Timing repair after the tree and at global route aims at 80 ps of
       setup and 16 ps of hold margin, in place of 10 and 12 ps
     - the final setup margin had been left to placement: the first F1
       layout routed at +35 ps at SS, against +76 ps before
   * - The clock report judges the insertion caps on the late-derated
       arrivals and shows the derated pair spreads
     - F2: the caps were judged without the 5% OCV derate of the slow
       corner
   * - ``make handoff`` writes timing models for the shift mode too, and
       ``constraints/polar_tx_boundary.sdc`` gives the top the multicycles
       of ``fe_*`` and ``dco_*``. A model check compares the models with the
       sign-off run
     - the top times scan shift through the block, and the models carry no
       divided clock
   * - The specification's cell ceiling is 40,000 and a goal holds the die
       area. The planned size is about 20,000 placed instances
     - the first estimate of 50,000 came before the trial synthesis, and the
       largest tap count gives 20,130

Open items
==========

No sign-off item is open. The weaknesses that stay are listed with each
release above, under its open points, and in the integration notes
(*polar_tx integration notes*, section What the sign-off did not check).
The README sums up those of the two current releases, 1.3.1 and 2.1.

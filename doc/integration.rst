===========================
polar_tx integration notes
===========================

polar_tx is a hard block of 144.072 x 95.040 um in ASAP7, and the
transceiver carries two instances of it, one for each transmit chain. The
two instances are identical, down to the ID register, so firmware tells them
apart by their bus address. Each instance has its own clock, reset,
AXI4-Lite and scan pins, and the top wires them per transmit chain.

The block is signed off by run R5 (commit ccec125). Most figures below
come from run R3 (commit e4a8869), the first complete layout, and are
marked where R5 differs. Both are recorded in the run records
(*polar_tx runs*). Figures marked as estimates rest on the typical-only
views of the SRAM macros. The ports and registers are specified in the
interface document (*polar_tx interface*), and the layout in the
implementation notes (*polar_tx implementation*).

Views
=====

``make handoff`` builds the layout through the ECO stage and writes the
views into ``build/polar_tx/handoff/``. The GDS is ``build/polar_tx/final.gds``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - GDS
     - ``final.gds``
     - top cell ``polar_tx``. The seven SRAM macros stay as their LEF
       abstracts, because the kit has no layout for them
   * - abstract
     - ``polar_tx.lef``
     - class BLOCK, signal pins on M4 (east, west) and M5 (north, south),
       supply pins on M7
   * - timing model
     - ``polar_tx_SS.lib``, ``polar_tx_TT.lib``, ``polar_tx_FF.lib``
     - functional mode only, library names ``polar_tx_SS`` and so on
   * - netlist
     - ``polar_tx.v``
     - without taps and fill
   * - parasitics
     - ``polar_tx_SS.spef``, ``polar_tx_TT.spef``, ``polar_tx_FF.spef``
     - one set of extraction rules serves all three corners
   * - constraints
     - ``polar_tx_func.sdc``, ``polar_tx_shift.sdc``
     - written from the final layout
   * - constraints of the models
     - ``model_func.sdc``
     - the functional constraints without the port driving cells

The timing models count their arcs from the ``clk_tx`` and ``aclk`` pins,
so the block's insertion delay is already inside them. At SS the model
gives 379 ps from ``clk_tx`` to ``pa_code[0]`` at its smallest slew and
load. Path exceptions given with ``-through`` or ``-to`` are not carried
into the models, so the models can be tighter than the block. Paths through
the SRAMs are estimates.

Floorplan and power
===================

The block routes signals on M2 to M7 only, so M8 and M9 belong to the top
over the whole block. The supply pins are M7 straps 0.544 um wide running
the full core height (y 4.31 to 90.73 um), 12 for VDD and 13 for VSS, at a
10.8 um pitch for each net. The top should strap across them on M8.

The static IR drop limit of the specification is 3% per rail for the
hierarchy as a whole, because the drops of the levels add. The block's own
drop, with ideal supplies at its M7 pins, is 1.09% on VDD and 1.08% on VSS
(R3, an estimate because each SRAM is assumed to draw 2 mW). That leaves the
top 1.9% per rail from its supply to the block's M7 pins. R3 estimated
27.8 mW per instance at TT over the testbench's sustained workload, of
which 22.3 mW is the SRAMs.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins (um along the edge)
     - layer
   * - ``fe_data``, ``fe_valid``
     - west
     - 63.50 to 88.46
     - M4
   * - ``dco_fword``, ``dco_valid``
     - east
     - 42.72 to 52.32
     - M4
   * - ``pa_code``, ``pa_valid``
     - east
     - 21.26 to 26.26
     - M4
   * - ``s_axi_*``, ``aclk``, ``aresetn``
     - north
     - 6.48 to 30.56
     - M5
   * - ``clk_tx``
     - south
     - 71.90
     - M5
   * - ``tx_rst_n``
     - south
     - 71.14
     - M5
   * - ``scan_*``
     - south
     - 72.80 to 80.10
     - M5

The PA serializer abuts the east edge, and the ``pa_*`` pins face it.

Clocks
======

``clk_tx`` enters in the middle of the south edge and feeds one head (port
buffer, test clock mux and three root clock gates) from which the clk_tx,
clk_half and clk_qtr trees branch. The divided clocks are made inside the
block, so the top delivers only ``clk_tx``. ``aclk`` enters on the north
edge and has a tree of its own.

The front end, the PA serializer and the DCO interface sit on the same PLL
branch as the block at balanced latency, and the port budgets count from
the mean clock arrival at our registers. So the top must give the clock at
those neighbours' registers the same latency from the branch point as our
registers see, that is, our pin's arrival plus the insertion delay below.

.. list-table::
   :header-rows: 1

   * - tree
     - mean insertion at SS
     - at TT
     - at FF
   * - clk_tx
     - 321.1 ps
     - 233.6 ps
     - 185.0 ps
   * - clk_half
     - 322.3 ps
     - 233.7 ps
     - 184.3 ps
   * - clk_qtr
     - 325.2 ps
     - 234.4 ps
     - 183.0 ps
   * - aclk (from ``aclk``)
     - 308.0 ps
     - 228.4 ps
     - 183.2 ps
   * - scan_clk, shift mode
     - 321.4 ps
     - 232.8 ps
     - 183.3 ps

In functional mode every port register lies within 2 ps of its tree's mean.
The clk_tx, clk_half and clk_qtr trees agree within 4.1 ps of mean
insertion at SS, so one latency serves all three neighbours. The
specification caps insertion at 350 ps for clk_tx sinks and 420 ps for
divided sinks. The project's clock report on the R3 layout, run after the
sign-off run, put the latest sinks at 332.5 ps (clk_tx), 371.4 ps
(clk_half) and 365.2 ps (clk_qtr) at SS. The tree of R5, rebuilt after
the capture handshake fix, reads 314.0, 357.5 and 340.7 ps at the latest
sinks and 312.1, 316.5 and 318.3 ps mean at SS in the same report (without
the OCV derates), and 180.4, 207.2 and 194.2 ps latest at FF. The top
should balance against the views of the build it integrates.

Port budgets
============

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load,
against the mean clock arrival at our registers. The budget is the time the
neighbour takes outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside at SS
   * - ``fe_data``, ``fe_valid``
     - clk_qtr phase, launched every fourth clk_tx edge
     - input 1.6 ns max, 60 ps min
     - 1,908.3 ps
   * - ``pa_code``, ``pa_valid``
     - clk_tx, captured every edge
     - output 360 ps
     - 517.1 ps
   * - ``dco_fword``, ``dco_valid``
     - clk_half phase, captured every second clk_tx edge
     - output 0.9 ns
     - 854.1 ps
   * - ``s_axi_*``
     - aclk
     - input and output 0.9 ns
     - 854.1 ps
   * - ``aresetn``
     - asynchronous
     - wire to the first synchronizer stage, one aclk period
     - 
   * - ``tx_rst_n``
     - clk_tx
     - input 0.45 ns max, 60 ps min
     - 427.1 ps
   * - ``scan_in``, ``scan_out`` and all functional ports, shift mode
     - scan_clk
     - 4 ns each side
     - 

All port checks of the sign-off run passed in R3. The worst output setup
slack was 361.9 ps (``pa_code[10]``, SS) and the worst output hold slack
47.3 ps (``pa_code[2]``, FF).

Modes
=====

Two modes are timed. The top's constraints must set the same case analysis
on the block's pins.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - held low
     - clocks
   * - func
     - 0
     - 0
     - ``scan_clk``
     - clk_tx, clk_half, clk_qtr (generated inside), aclk
   * - shift
     - 1
     - 1
     - ``clk_tx``, ``aclk``
     - scan_clk, through both test clock muxes

In shift mode ``scan_en`` on the test pin of every clock gate holds it open,
so the dividers are bypassed and every flop shifts on ``scan_clk``.

Reset sequence
==============

``tx_rst_n`` is synchronous to ``clk_tx`` at the pin. The front end, the
serializer and the DCO interface must release their own resets on the same
``clk_tx`` edge, because they rely on the divided phase that follows from
it. Let R be the first ``clk_tx`` edge at which ``tx_rst_n`` is sampled
high, and A the first edge at which it is sampled low.

.. list-table::
   :header-rows: 1

   * - clk_tx edge
     - what happens
   * - A+3
     - every functional flop is cleared, ``pa_*`` and ``dco_*`` are idle, and
       ``fe_*`` words are dropped until the datapath leaves reset
   * - R+1
     - first clk_half and clk_qtr pulse
   * - R+1, R+5, R+9 and on
     - clk_qtr pulses, each with a clk_half and a clk_tx pulse. The front end
       launches on these edges, and the block samples ``fe_*`` on them
   * - R+3, R+7, R+11 and on
     - the other clk_half pulses. The DCO interface captures ``dco_*`` on
       every clk_half pulse
   * - R+17
     - every functional flop of the three domains leaves reset, on a clk_qtr
       pulse
   * - R+18, R+19, R+21
     - first functional captures on clk_tx, clk_half and clk_qtr

``tx_rst_n`` must stay low for at least 8 ``clk_tx`` cycles and ``aresetn``
for at least 8 ``aclk`` cycles. Either may be applied alone. After either
reset the register file is sent to the transmit side again, and
transmission resumes once ``STATUS.SYNC_BUSY`` falls. The divider phase is
checked by the testbench's ``divider_phase`` run, which passed on the RTL
and on the final netlist in R3.

Scan
====

There are eight chains, each inside one clock domain, shifted at 100 MHz on
``scan_clk`` with ``scan_mode`` and ``scan_en`` high. Every scan flop
outputs QN, so a chain of odd length inverts its data.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - length
     - inverts
   * - 0
     - aclk
     - 198
     - no
   * - 1
     - clk_half
     - 247
     - yes
   * - 2
     - clk_half
     - 247
     - yes
   * - 3
     - clk_half
     - 247
     - yes
   * - 4
     - clk_half
     - 244
     - no
   * - 5
     - clk_qtr
     - 234
     - no
   * - 6
     - clk_qtr
     - 233
     - yes
   * - 7
     - clk_tx
     - 186
     - no

The project's scan shift simulation passed every chain on the R3 layout's
netlist after the sign-off run. In functional mode the chain ends are only
bounded to one shift period, and chain 0 ends in an aclk flop although the
functional constraints time ``scan_out`` on clk_tx. The sign-off
configuration lists that crossing with its reason.

Caveats of the sign-off
=======================

R5 ended with ``SIGNOFF PASS`` and the project's own checks passed after
it, so no sign-off item is open. The sign-off still leaves some things to
the top, which should know that:

* the SRAMs have only a typical timing view with a 10% derate, so every
  path through them, the power and the IR drop are estimates,
* the SRAMs are black boxes in the GDS, the DRC and the LVS, and the DRC deck
  ran on 36 of the die's 150 windows,
* the LVS traced metal and vias to the cell pins and extracted no devices,
  because the kit has no LVS deck,
* the slow and the fast corner share one set of extraction rules,
* the equivalence of RTL and netlist rests on random simulation for 229 of
  6,328 compare points.

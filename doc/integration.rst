===========================
polar_tx integration notes
===========================

polar_tx is a hard block of 144.072 x 95.040 um in ASAP7 (123.822 x
92.880 um in release 2.0), and the transceiver carries two instances of it,
one for each transmit chain. The two instances are identical, down to the ID
register, so firmware tells them apart by their bus address. Each instance
has its own clock, reset, AXI4-Lite and scan pins, and the top wires them
per transmit chain. Both
instances may share ``clk_tx`` and ``tx_rst_n`` with their chain's front
end, serializer and DCO interface, but each chain needs its own reset
release rule (see Reset sequence).

The top takes releases 1.3.2, 3.2 and 2.2 in the present transceiver's 3:2
slot, its cost-reduced revision's 3:2 slot of at most 10,500 um2 and the
next transceiver's 4:3 slot. They are 1.3.1, 3.1 and 2.1 with the capture
and status mends of section Releases 1.3.2, 2.2 and 3.2 below, and the
sections of their predecessors hold for them except as that section says.
Release 3.1 replaced release 3.0 in the cost-reduced slot with the boundary
unchanged (section Release 3.1 below), and 3.0 has 2.1's function on
smaller memories (section Release 3.0). Release 2.1 has the outline, pins
and supply pins of release 2.0 and less power (section Release 2.1 below).
Release 2.0 is the 4:3 slot's first block (section Release 2.0). For the
top, release 1.3.1 is release 1.3: the
same GDS content, views, spare map and ID, with the DEF and database
rebuilt to 1.3's checksums. Only the build and the sign-off record change,
and the top takes nothing new. Release 1.3 adds the transfer hold (CTRL[1],
SYNC_HOLD) and saturating capture starts and flag clears, made in metal and
via layers alone on the spare cells of the 1.2 layout (section Release 1.3
below). Its figures come from run R23 (``make signoff`` from a clean build),
and runs R26 and R27 of 1.3.1 gave the same.
Release 1.2 changes no function: it is the 1.1
layout with spare cells for metal-only fixes and SRAM clock buffers sized
under a new clock-path transition limit, built as an ECO (section Release
1.2 below). Its figures come from run R19 (``make signoff`` from a clean
build), and the section Release 1.2 says which of the 1.1 figures it
changed. Release 1.1 adds the FREQ_OFFSET setting and ships timing models
that never read more slack than the block's sign-off, and it is the 1.0
layout with a functional ECO (section Release 1.1 below). Its figures come
from run R15, and the section Release 1.1 says which of the 1.0 figures
below it changed. Release 1.0 was signed off by run R8 (``make signoff``
from a clean build at commit 9a2cb1d), and the figures of the other
sections come from that run unless they say otherwise. The runs are
recorded in the run records (*polar_tx runs*). Figures marked as estimates
rest on the typical-only views of the SRAM macros. The ports and registers
are specified in the interface document (*polar_tx interface*), and the
layout in the implementation notes (*polar_tx implementation*).

Releases 1.3.2, 2.2 and 3.2
===========================

For the top, each of these releases is its predecessor with new views: the
die, macro masters, pins, pin order, supply pins, clocks, modes, port
budgets, ID (0x50540003) and reset rules do not change, and firmware needs
no change. Two behaviours change at the register file (*polar_tx
interface*, sections Fields and Resets): a bus reset drops a capture start
that waits for transmission, and every STATUS read shows one state of the
capture and one of the transmit side. 1.3.2 also meets the reset table of
section Reset sequence from power-up, since it holds the clk_tx root gate
open while ``tx_rst_n`` is low. The figures come from run R51 and were
repeated by R52.

.. list-table::
   :header-rows: 1

   * - release, views
     - what changes for the top
   * - 1.3.2, ``make metal-status-handoff`` into
       ``build/polar_tx_metal_status/handoff/``, GDS
       ``build/polar_tx_metal_status/final.gds``
     - the masks V1 to M7 only, against 1.3.1; no cell added, removed,
       resized or moved. Scan chain 1 (``scan_out[1]``, clk_half) is one
       flop longer, 252, with ``busy_or_done`` (``spare_c25_flop1``) between
       busy and ``stop_seen``, whose inversion leaves the chain not
       inverting, so that chain's patterns must be renewed from the chain
       description. The spare map
       marks the 24 spares that 1.3 and 1.3.2 use. Setup slack at SS is
       +49.6 ps, on ``tx_rst_n`` into the root gate, whose input budget is
       unchanged
   * - 2.2, ``make lp-handoff`` into ``build/polar_tx_low_power/handoff/``
     - a new layout in 2.1's outline and pins: GDS, netlist, SPEF, timing
       models, chain description (same ports, domains and lengths as 2.1
       within one flop) and spare map are new. 22.43 mW at TT over the
       workload (2.1: 22.39 mW)
   * - 3.2, ``make rows-handoff`` into ``build/polar_tx_small_rows/handoff/``
     - a new layout in 3.1's outline and pins, with the abstract's size and
       pins compared with 3.0's: GDS, netlist, SPEF, timing models, chain
       description and spare map are new. 22.44 mW (3.1: 22.37 mW)

Release 3.1
===========

Release 3.1 (``polar_tx_small_rows``) replaces release 3.0 in the
cost-reduced revision's slot. It is 3.0's netlist laid out again in 3.0's
outline, with rows in the south-east corner of the core, which 3.0 left
empty, so its cells spread over 4,711 um2 of rows instead of 4,294 um2. For
the top nothing changes at the boundary: the die, the macro masters, every
signal pin and every supply pin are 3.0's, and the abstract's size and pins
equal 3.0's (``make rows-abstract``). The function, registers, ID
(0x50540003), clocks, modes, budgets and reset rules are 3.0's, and the
section Release 3.0 holds for 3.1 except as below. The figures come from
run R48 and were repeated by R49.

The top takes new views, written from the 3.1 layout by
``make rows-handoff`` into ``build/polar_tx_small_rows/handoff``, with the
GDS in ``build/polar_tx_small_rows/final.gds``: abstract, netlist, SPEF for
SS, TT and FF, timing models for each mode and corner, SDC for each mode,
chain description and spare map. The GDS and the timing models must replace
3.0's. The routing to the block does not change.

* Power. At TT over the sustained workload the block draws 22.37 mW (3.0:
  22.39 mW), and with both delay lines served from memory 23.10 mW (3.0:
  23.12 mW).
* IR drop. 0.62% on VDD and 0.63% on VSS with ideal supplies at the M7
  pins, worst at the amplitude line's register file (4.4 mV), as in 3.0.
* Clocks. With the late derate at SS in func, clk_tx reaches 313.7 ps,
  clk_half 311.5 ps and clk_qtr 325.1 ps, under the caps of 350 and 420 ps.
  The ten SRAM clock pins rise 294.8 to 319.2 ps after ``clk_tx``, with
  48.2 to 59.1 ps between 10% and 90% of the swing.
* Timing models. The output checks at SS read up to 17.4 ps less slack than
  sign-off (shift, ``dco_*`` setup; 3.0: 18.2 ps), and none reads more.
* Scan chains. The eight chains keep 3.0's ports, domains and lengths; the
  chain description gives each flop, whose order is new.
* Spare map. 26 clusters, 558 spares and 78 ties, with eight spare flops on
  clk_tx and aclk, twelve on clk_half and ten on clk_qtr.

Release 3.0
===========

Release 3.0 (``polar_tx_small``) is the block of the present transceiver's
cost-reduced revision, which gives the modulator a 3:2 slot of at most
10,500 um2. It has the function, registers, ID (0x50540003), ports, clocks,
modes, port budgets and reset rules of release 2.1, and the top drives it as
it drives 2.1, cycle for cycle. It is laid out again from synthesis, so its
outline, pin map, supply pins, views and spare map are its own. The figures
of this section come from run R43 and were repeated by R44.

The macro change. The delay lines now use the kit's 64 x 64 register file
(fakeregfile_64x64, 8.36 x 28.0 um), as the input store does, and the four
capture memories the 256 x 34 SRAM (fakeram7_256x34, 8.93 x 42.0 um), which
holds one 33-bit pair in bits 32 to 0 of each word. The macros take
2,202.5 um2 against 3,604.8 um2. Nothing of this reaches the ports: the
capture read-back over AXI, the delay range of 0 to 127 samples and every
output are 2.1's, which the differential simulation of the two RTLs shows
at every port on every clock edge (section Release 3.0 of the release
notes). The power-up erratum of 1.0 to 1.3.1 and 2.0 (section Reset
sequence) does not apply to 3.0.

The die is 119.880 x 79.920 um (9,580.8 um2, 3:2) around a core of
114.480 x 77.760 um, with margins of 2.70 um at the sides and 1.08 um top
and bottom. Signals stay on M2 to M7, and M8 and M9 belong to the top over
the whole block.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``fe_data[63:0]``, ``fe_valid``
     - west
     - M4
     - y 31.12 to 37.26
   * - ``dco_fword[23:0]``, ``dco_valid``
     - east
     - M4
     - y 43.79 to 46.38, each pin as in 1.x
   * - ``pa_code[11:0]``, ``pa_valid``
     - east
     - M4
     - y 21.32 to 22.76, each pin as in 1.x
   * - ``s_axi_*``
     - north
     - M5
     - x 2.80 to 44.08
   * - ``aresetn``
     - north
     - M5
     - x 40.43
   * - ``aclk``
     - north
     - M5
     - x 44.17
   * - ``tx_rst_n``
     - south
     - M5
     - x 54.35
   * - ``clk_tx``
     - south
     - M5
     - x 55.31
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - south
     - M5
     - x 56.08, 56.17, 63.28
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 60.68 to 61.36, 56.27 to 58.09

Every ``pa_*`` and ``dco_*`` pin keeps its 1.x distance from the south-east
corner, so the abutting PA serializer's pins line up as before. The other
pins keep their sides. The exact place of each pin is in the abstract. The
supply pins are M7 straps 0.544 um wide over the full core height (y 1.071
to 78.849 um), 11 for VDD with centres at x 4.468 to 108.148 um and 11 for
VSS at x 3.700 to 107.380 um, each at a pitch of 10.368 um. The top should
strap across them on M8.

IR split. The static IR drop of 3% per rail for the hierarchy is split as in
2.0 and 2.1: the block takes at most 1.5% and the top the other 1.5%, from
its supply to the block's M7 pins. The block's own drop with ideal supplies
at its M7 pins is 0.63% per rail (2.1: 0.58%), within its share. The worst
point is the amplitude line's register file, 4.4 mV, and the input store
reads 4.0 mV. The capture memories, each taken to draw 2 mW on half of
2.1's area, read 1.3 to 1.6 mV (2.1: 1.1 to 1.3 mV). They stay below the
register files, which draw the same 2 mW on 234 um2 against the capture
memory's 375 um2. The SRAM figures are estimates, since each macro is taken
to draw 2 mW.

What changes for the top beyond the outline:

* Every view is new, written from the 3.0 layout by ``make small-handoff``
  into ``build/polar_tx_small/handoff``, with the GDS in
  ``build/polar_tx_small/final.gds``: abstract, netlist, SPEF for SS, TT and
  FF, timing models for each mode and corner, SDC for each mode, chain
  description and spare map.
* Power. At TT over the sustained workload the block draws 22.39 mW (2.1:
  22.39 mW), of which 14.0 mW is the 2 mW per SRAM that the limits assume.
  With both delay lines served from memory it draws 23.12 mW (2.1:
  23.12 mW). The new masters have the same timing and power tables as the
  old ones, so the SRAM figures are the same estimates.
* Clocks. The insertion caps of 350 and 420 ps hold (clk_tx 303.1 ps,
  clk_half 323.4 ps, clk_qtr 320.9 ps at SS in func with the late derate).
  The ten SRAM clock pins rise 296.7 to 314.0 ps after ``clk_tx`` at SS
  (func, late derate), with 48.3 to 57.6 ps between 10% and 90% of the
  swing, each under the 60 ps to which their drivers were sized.
* Timing models. They carry 2.0's 8 ps guard, and the model check found
  none reading more slack than sign-off. The output checks at SS read up to
  18.2 ps less slack than sign-off (shift, ``pa_*`` setup), for the cause
  that section Output checks against sign-off gives.
* Scan chains. The eight chains keep their ports and domains (aclk 232
  flops, clk_half 274, 274, 274 and 273, clk_qtr 234 and 233, clk_tx 186);
  the chain description gives each flop.
* Spare map. It lists 3.0's own spares (24 clusters, 514 spares and 74
  ties).

Release 2.1
===========

Release 2.1 (``polar_tx_low_power``) is the block of the next transceiver's
4:3 slot with the function, registers, ID (0x50540003), ports, clocks,
modes, port budgets and reset rules of releases 1.3 and 2.0, and about 5.5 mW
less power. Its die, core, every signal pin and every M7 supply pin are
2.0's, so the top exchanges views and nothing else. The figures of this
section come from run R36.

What changes for the top:

* Every view is new, written from the 2.1 layout by ``make lp-handoff`` into
  ``build/polar_tx_low_power/handoff``, with the GDS in
  ``build/polar_tx_low_power/final.gds``: netlist, SPEF for SS, TT and FF,
  timing models for each mode and corner, each written in a session of its
  own, SDC for each mode, chain description and spare map. The abstract has
  2.0's pins, in 2.0's places.
* Power. At TT over the sustained workload the block draws 22.39 mW
  (2.0: 27.86 mW), of which 14.0 mW is the 2 mW per SRAM that the limits
  assume. With both delay lines served from memory (a phase delay of 4 or
  more) it draws 23.12 mW. The figures rest on the SRAMs' typical-only views
  and are estimates.
* IR drop. The block's own static drop is 0.58% per rail with ideal supplies
  at its M7 pins (2.0: 0.75%), within its 1.5% share, and the top keeps the
  other 1.5%.
* Clocks. The register files are clocked through gates of their own, so
  their clock pins toggle only on accesses. The SRAM clock pins rise 310.7
  to 314.1 ps after ``clk_tx`` at SS (func, late derate), and the insertion
  caps of 350 and 420 ps hold (clk_tx 314.0 ps, clk_half 320.8 ps, clk_qtr
  314.1 ps at SS in func). Their rising edges take 60.2 to 62.0 ps between
  10% and 90% of the swing at SS (45.2 to 46.5 ps between 20% and 80%, the
  SRAM model's own thresholds), against the clock-path limit of 100 ps.
* Timing models. They carry 2.0's 8 ps guard, and the model check found none
  reading more slack than sign-off and every check within 2.0's limits. The
  output checks at SS read up to 17.97 ps less slack than sign-off (2.0:
  17.7 ps), so the top sees that much pessimism there (section Timing
  models and boundary constraints gives its parts).
* Scan chains. The eight chains keep their ports and domains, with the
  lengths that the chain description gives for this netlist.
* Spare map. It lists 2.1's own spares (26 clusters, 554 spares and 79
  ties).

What does not change: the function, registers and ID, the ports and their
pins, the supply pins, the outline, the clocks, modes and port budgets, the
clock-path transition limit and the reset rules. At power-up the clk_tx root
gate is now held open while ``tx_rst_n`` is low, so a reset applied at
power-up reaches the domains on the edges that the specification gives
whatever state the gate's enable flop powers up in. The 1.x and 2.0 blocks
keep the older behaviour, the erratum of section Reset sequence.

Release 2.0
===========

Release 2.0 (``polar_tx_compact``) is the block of the next transceiver,
which keeps two transmit chains and gives each modulator a 4:3 slot of at
most 11,900 um2. It has the function, registers, ID (0x50540003), ports,
clocks, modes, port budgets and reset rules of release 1.3, and the top
drives it as it drives 1.3. It is laid out again from synthesis, so its
views, pin map and supply pins are its own, and its spare map lists spares
of its own. Release 1.3.1 stays the release for the present transceiver.
The figures of this section come from run R32.

The die is 123.822 x 92.880 um (11,500.6 um2, 4:3 within 0.02%) around a
core of 118.422 x 90.720 um, with margins of 2.70 um at the sides and
1.08 um top and bottom. Signals stay on M2 to M7, and M8 and M9 belong to
the top over the whole block.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``fe_data[63:0]``, ``fe_valid``
     - west
     - M4
     - y 31.12 to 40.14
   * - ``dco_fword[23:0]``, ``dco_valid``
     - east
     - M4
     - y 43.79 to 46.38, each pin as in 1.x
   * - ``pa_code[11:0]``, ``pa_valid``
     - east
     - M4
     - y 21.32 to 22.76, each pin as in 1.x
   * - ``s_axi_*``
     - north
     - M5
     - x 2.80 to 41.68
   * - ``aresetn``
     - north
     - M5
     - x 33.13
   * - ``aclk``
     - north
     - M5
     - x 44.17
   * - ``tx_rst_n``
     - south
     - M5
     - x 60.49
   * - ``clk_tx``
     - south
     - M5
     - x 61.55
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - south
     - M5
     - x 62.22, 62.32, 66.64
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 62.41 to 69.23, 65.10 to 65.96

Every ``pa_*`` and ``dco_*`` pin keeps its 1.x distance from the south-east
corner, so the abutting PA serializer's pins line up as before. The supply
pins are M7 straps 0.544 um wide over the full core height (y 1.071 to
91.809 um), 11 for VDD with centres at x 4.468 to 111.988 um and 11 for VSS
at x 3.700 to 111.220 um, each at a pitch of 10.752 um. The top should strap
across them on M8.

The static IR drop of 3% per rail for the hierarchy is split from the
start: the block takes at most 1.5% and the top the other 1.5%, from its
supply to the block's M7 pins. The block's own drop with ideal supplies at
its M7 pins is 0.75% per rail (an estimate, since each SRAM is taken to draw
2 mW), within its share. The power of one instance at TT over the sustained
workload is 27.86 mW, of which 22.29 mW is the SRAMs (an estimate).

The views are those of 1.3, made for the new layout: GDS, LEF, Liberty for
each mode (func, shift) and corner (SS, TT, FF), netlist, SPEF for each
corner, SDC for each mode, chain description and spare map, in
``build/polar_tx_compact/handoff``. The timing models carry a guard of 8 ps
on every check (5 ps in 1.x), and the model check found none reading more
slack than sign-off. The eight scan chains keep 1.x's ports and domains, with
their own lengths (aclk 232 flops, clk_half 251, 251, 251 and 250, clk_qtr
234 and 233, clk_tx 186); the chain description gives each flop.

Release 2.0 has the power-up erratum of 1.x (section Reset sequence): with
``u_clkrst.root_enable`` at 0 at power-up, a reset applied from power-up
makes ``pa_*`` idle on A+4 and ``dco_*`` on A+5 or A+6. Release 2.1, which
replaces 2.0 in this slot, does not have it.

Release 1.3
===========

What changes for the top:

* The masks V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7, and no other.
  Every base layer, M1, and V7 to M9 are those of 1.2, as the project's GDS
  comparison of the two layouts shows. No cell is added, removed, resized
  or moved, fill and decap included.
* The GDS and every view are new, written from the 1.3 database by ``make
  metal-handoff`` into ``build/polar_tx_metal/handoff/``, with the GDS in
  ``build/polar_tx_metal/final.gds``: netlist, parasitics at SS, TT and FF,
  timing models of both modes at the three corners, the abstract (unchanged
  in its pins), the chain description (``polar_tx_chains.tsv``) and the spare
  map (``polar_tx_spares.txt``, with a column that marks the 13 spares that
  the fix uses).
* The aclk chain (``scan_out[0]``) is two flops longer, 232 in place of
  230: SYNC_HOLD and the stale mark of the held copies join its end, ahead
  of the scan_out buffer. Each adds an inversion, so the chain still does
  not invert. The top's patterns for that chain must be renewed from the
  chain description. No other chain changes.
* Firmware: CTRL[1] is SYNC_HOLD (*polar_tx interface*, section Transfer
  hold). Firmware uses it only when ID[15:0] is 3 or more (ID reads
  0x50540003). A start, or a clear of one flag, repeated before its
  transfer now merges with the first instead of cancelling it.

What does not change: the ports, pins and their order, the abstract's pins,
the clocks, modes, memories and reset lengths, the clock tree's cells and
wires (every sink within 0.5 ps of 1.2), the boundary constraints and the
clock-path transition limit of 1.2.

The power-up erratum of section Reset sequence applies to 1.3 and 1.3.1, as
to every release before 2.1 but 1.3.2: with ``u_clkrst.root_enable`` at 0
at power-up, a reset applied from power-up makes ``pa_*`` idle on A+4 and
``dco_*`` on A+5 or A+6, one edge later than specified.

Release 1.2
===========

What changes for the top:

* The GDS and every view are new, written from the 1.2 database by ``make
  spare-handoff`` into ``build/polar_tx_spare/handoff/``, with the GDS in
  ``build/polar_tx_spare/final.gds``. They have the names of 1.0 and 1.1,
  and the abstract has the same pins, in the same places.
* The spare map, ``polar_tx_spares.txt`` among the views, lists every spare
  cell with its cluster, cell, lower-left corner (um), the clock domain of
  its cluster, and for a spare flop its leaf net and the clock gate above
  it. 27 clusters of 20 gates hold 31 spare flops and 81 tie cells. A later
  metal-only fix of the block changes layers V1 to M7 only and comes with a
  new spare map (*polar_tx implementation*, section Metal-only changes on
  1.2).
* The mode constraints carry a clock-path transition limit (10% of each
  period, at most 100 ps), from ``constraints/polar_tx_clock_transition.sdc``,
  read after each mode's own file. A top that reads the block's SDC per mode
  gets it; one that writes its own can take the file as it is, since it
  names no clock.
* The phase line's, the amplitude line's and the input store's SRAMs are
  clocked 52.8, 20.4 and 15.2 ps earlier at SS (func, without the derate), and the
  clk_qtr insertion falls from 376.1 to 360.1 ps with the derate, because
  the store was its latest sink. clk_tx (344.1 ps) and clk_half (405.2 ps)
  are unchanged.
* The timing models are written as in 1.1 and pass the model check against
  the 1.2 sign-off run at SS, TT and FF in both modes.

What does not change: the function, the ID (0x50540002), the ports, pins and
their order, the outline, every 1.1 cell but the three resized buffers, the
scan chains (lengths and inversion as in 1.1: the spare flops are on none),
the clock tree's cells and wires, and the boundary constraints.

Release 1.1
===========

What changes for the top:

* The register FREQ_OFFSET at 0x01C (RW, reset 0, bits [15:0], a
  two's-complement offset of 2^-24 turn per sample, about 33 Hz) is added
  to every frequency word before its saturation. It travels with the
  settings transfer like PHASE_GAIN, and the two take effect on the same
  ``dco_fword`` word. Firmware that changes both on one word writes them
  while SYNC_BUSY is 1 in 1.1 and 1.2, and under SYNC_HOLD from 1.3
  (*polar_tx interface*, section Settings in use).
* ID reads 0x50540002. ID[15:0] counts register map revisions, 1 in release
  1.0 and 2 in 1.1.
* No port, pin, clock, mode, memory, reset rule, latency or throughput
  changes. ``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]`` and the two low
  address bits stay unread and have no arc in the models.
* The views are written from the ECO database by ``make eco-handoff`` into
  ``build/polar_tx_eco/handoff/``, with the GDS in
  ``build/polar_tx_eco/final.gds``. They have the same names as those of
  1.0, and the abstract has the same pins.
* The timing models are safe against sign-off: every input arc carries half
  the early-to-late spread of the clock at the register its budget counts
  from, and a 5 ps guard, and every output carries the guard on its late arc
  and loses it on its early one (section Timing models and boundary
  constraints). A path that closed on the 1.0 models by less than that may
  now miss.
* The boundary constraints bound ``aresetn`` and, in functional mode, the
  scan chain ends without clock latency and without a hold check, as our
  sign-off does, and the models' arcs for these ports are written for that.
* Scan chains 0 to 4 hold 230, 251, 251, 251 and 250 flops, in place of 198,
  247, 247, 247 and 246. Chains 5 to 7 are unchanged, and every chain keeps
  its inversion: chains 1, 2, 3 and 6 invert, the others do not.
* The clock trees keep every 1.0 cell and wire, and 48 new flops hang on 12
  of their leaf nets. The latest sinks with the 5% late derate at SS moved
  from 343.6 to 344.1 ps (clk_tx), 403.0 to 405.2 ps (clk_half) and 376.0 to
  376.1 ps (clk_qtr), against caps of 350 and 420 ps (R14).

Views
=====

``make handoff`` builds the 1.0 layout through its ECO stage and writes
every view from the final database into ``build/polar_tx/handoff/``, and
``make eco-handoff`` does the same for release 1.1 from the ECO database
into ``build/polar_tx_eco/handoff/``, and ``make spare-handoff`` for
release 1.2 into ``build/polar_tx_spare/handoff/``, with the spare map.
``make`` builds all three. Each timing
model is written in a session of its own, one mode at one corner, from the
mode's constraints without the ``set_driving_cell`` lines, and is read back
to see that every port group has an arc. A single view can be built by
naming its file as the make target, for example
``make build/polar_tx/handoff/polar_tx_shift_FF.lib``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - GDS, top cell ``polar_tx``
     - ``build/polar_tx/final.gds``
     - ``finish``, also built by ``handoff``
   * - abstract, class BLOCK
     - ``polar_tx.lef``
     - ``handoff``
   * - netlist without taps and fill
     - ``polar_tx.v``
     - ``handoff``, with the abstract
   * - constraints per mode
     - ``polar_tx_func.sdc``, ``polar_tx_shift.sdc``
     - ``handoff``, with the abstract
   * - constraints of the models
     - ``model_func.sdc``, ``model_shift.sdc``
     - ``handoff``, with the abstract
   * - parasitics per corner
     - ``polar_tx_SS.spef``, ``polar_tx_TT.spef``, ``polar_tx_FF.spef``
     - ``handoff`` or the file
   * - timing model per mode and corner
     - ``polar_tx_func_SS.lib`` to ``polar_tx_shift_FF.lib``, six files,
       library ``polar_tx_func_SS`` and so on, cell ``polar_tx``
     - ``handoff`` or the file
   * - boundary constraints for the top
     - ``constraints/polar_tx_boundary.sdc`` in the repository
     - none

The seven SRAM macros stay as their LEF abstracts in the GDS, because the
kit has no layout for them. One set of extraction rules serves all three
corners.

Floorplan and power
===================

The block routes signals on M2 to M7 only, so M8 and M9 belong to the top
over the whole block. Signal pins are 24 nm wide, on M4 on the east and west
edges and on M5 on the north and south edges. Positions are the pin centres
along the edge, from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``fe_data[63:0]``, ``fe_valid``
     - west
     - M4
     - y 64.81 to 75.95
   * - ``dco_fword[23:0]``, ``dco_valid``
     - east
     - M4
     - y 43.79 to 46.38
   * - ``pa_code[11:0]``, ``pa_valid``
     - east
     - M4
     - y 21.32 to 22.76
   * - ``s_axi_*``
     - north
     - M5
     - x 6.54 to 30.44
   * - ``aresetn``
     - north
     - M5
     - x 15.56
   * - ``aclk``
     - north
     - M5
     - x 30.54
   * - ``tx_rst_n``
     - south
     - M5
     - x 71.15
   * - ``clk_tx``
     - south
     - M5
     - x 72.11
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - south
     - M5
     - x 72.88, 72.97, 73.84
   * - ``scan_out[7:0]``, ``scan_in[7:0]``
     - south
     - M5
     - x 73.07 to 73.74, 79.40 to 80.08

The PA serializer abuts the east edge, and the ``pa_*`` pins face it. The
supply pins are M7 straps 0.544 um wide over the full core height (y 4.311
to 90.729 um), 12 for VDD and 13 for VSS, at a pitch of 10.8 um for each net.
The top should strap across them on M8.

The static IR drop limit of the specification is 3% per rail for the
hierarchy as a whole, because the drops of the levels add. The block's own
drop, with ideal supplies at its M7 pins, is 1.09% on VDD and 1.08% on VSS,
worst at the amplitude delay line (an estimate, since each SRAM is taken to
draw the 2 mW of the specification). That leaves the top 1.9% per rail from
its supply to the block's M7 pins. The power of one instance at TT over the
testbench's sustained workload is 27.85 mW, of which 22.31 mW is the SRAMs
(an estimate).

Clocks
======

``clk_tx`` enters in the middle of the south edge and feeds one head (port
buffer, test clock mux and three root clock gates) from which the clk_tx,
clk_half and clk_qtr trees branch. The divided clocks are made inside the
block, so the top delivers only ``clk_tx``. ``aclk`` enters on the north
edge and has a tree of its own.

The front end, the PA serializer and the DCO interface sit on the same PLL
branch as the block at balanced latency. The port budgets count from the
mean clock arrival at our port registers, so the top must clock those
neighbours' registers at that latency from our ``clk_tx`` pin:

.. list-table::
   :header-rows: 1

   * - neighbour, clock at our port registers
     - SS
     - TT
     - FF
   * - PA serializer, clk_tx
     - 312.3 ps
     - 225.0 ps
     - 176.8 ps
   * - DCO interface, clk_half
     - 317.5 ps
     - 228.9 ps
     - 180.1 ps
   * - front end, clk_qtr
     - 317.2 ps
     - 229.7 ps
     - 181.2 ps
   * - AXI fabric, aclk (from ``aclk``)
     - 296.9 ps
     - 216.3 ps
     - 171.0 ps
   * - tester, scan_clk in shift mode
     - 308.2 ps
     - 223.7 ps
     - 176.6 ps

The port registers of each group lie within 9 ps of their mean at every
corner. The specification caps insertion at 350 ps for clk_tx sinks and
420 ps for divided sinks, with the 5% late derate of the slow corner. The
project's clock report reads the latest sinks at SS, with that derate, at
343.6 ps (clk_tx), 403.0 ps (clk_half, an SRAM clock pin) and 376.0 ps
(clk_qtr), or 327.2, 383.9 and 358.1 ps without it. Skew within a domain is
3.7, 67.6 (SRAM pins included) and 34.0 ps at SS, and the worst exchanging
pair between ratios differs by 11.0 ps. The top should balance against the
views of the build it integrates.

Clock-path transitions are given between 10% and 90% of the swing, the
standard cells' thresholds, against the limit of 100 ps (90 ps on clk_tx)
from release 1.2 on. The timer gives a pin's transition between the slew
thresholds of that pin's own library, and the SRAM models measure theirs
between 20% and 80%, so an SRAM clock pin reads a quarter faster there than
the edge that drives it. The project's clock report and gate sizes report
scale every pin to 10% and 90% since run R39. Before that their SRAM rows
were in the SRAM model's thresholds, and the records and release notes up
to R38 quote them so. One rising edge at func SS on 2.1, in ps:

.. list-table::
   :header-rows: 1

   * - pin
     - as the timer gives it
     - 10% to 90%
   * - ``u_in.u_store.u_write_gate.u_icg/GCLK``, the gate's output (ICGx5,
       10% to 90%)
     - 61.2
     - 61.2
   * - ``u_in.u_store.u_macro/wclk``, its only load (SRAM model, 20% to
       80%, 0.5 fF of wire away)
     - 46.5
     - 62.0

The 61.2 ps at the gate's output is the transition of the driver's waveform
into the net's pi model, which the effective-capacitance delay calculation
gives at a driver pin (its table value at the effective 23.1 of 25.5 fF is
53.1 ps). The SRAM pin's 62.0 ps is that edge after the wire. In the same
scale the SRAM clock pins read at most 75.8 ps on 1.3.1 (the input store,
56.8 ps in the model's thresholds, behind a buffer at 55.4 ps), 54.0 ps on
2.0 and 62.0 ps on 2.1, all within the limit. 1.2 sized its SRAM clock
buffers, and 2.1 its register-file gates, for 60 ps at the SRAM pins as the
model gives them. Read between 10% and 90%, the input store's pins of 1.3.1
miss that aim by 15.8 ps and the six register-file pins of 2.1 by 0.2 to
2.0 ps. The aim is the slowest flop clock pin of the 1.1 tree, not a limit.

Timing models and boundary constraints
======================================

A model times every port against the block's clock pins, ``clk_tx`` and
``aclk`` in func and ``scan_clk`` in shift. It carries the insertion of each
clock pin, so the top should time the instances with propagated clocks.
The arcs hold the block's nominal delays, because the view writer leaves out
the 5% OCV derates of the block's constraints. A top that derates the
model's arcs as it derates its own cells reads the block as our sign-off
does, and one that does not still reads less slack than our sign-off at
every check (section Output checks against sign-off below). Ports that the
netlist leaves unconnected have no arc: ``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]``.

Our constraints time ``fe_*`` on clk_qtr and ``dco_*`` on clk_half. The
models have no generated clock. ``fe_*`` have setup and hold arcs to
``clk_tx``, and ``dco_*`` have clock-to-output arcs from ``clk_tx`` through
the clk_half tree. Nothing in a model tells the top that these ports move on
every fourth or every second ``clk_tx`` edge, so without further constraints
the top would check their setup in one ``clk_tx`` cycle of 904.2 ps. At SS
that reads about -1,000 ps on ``fe_*`` and -210 ps on ``dco_*``. The top must
therefore source ``constraints/polar_tx_boundary.sdc`` in functional mode,
after setting ``polar_tx_instances`` to the paths of its two instances. For
an instance ``u_tx`` it amounts to:

.. code-block:: tcl

   set_multicycle_path -setup 4 -to [get_pins u_tx/fe_*]
   set_multicycle_path -hold 3 -to [get_pins u_tx/fe_*]
   set_multicycle_path -setup 2 -through [get_pins u_tx/dco_*]
   set_multicycle_path -hold 1 -through [get_pins u_tx/dco_*]

The multicycles hold because the divider phase is fixed by the reset
release that the block shares with its neighbours: clk_qtr pulses on R+5,
R+9 and so on, and clk_half on every second edge from R+3, where R is the
first ``clk_tx`` edge at which ``tx_rst_n`` is sampled high. The front end
launches on a clk_qtr pulse and we capture on the next, four edges later.
We launch ``dco_*`` on a clk_half pulse and the DCO interface captures on
the next, two edges later. The testbench's ``divider_phase`` run and the
reset simulation check this phase. Generated clocks at the neighbours would
not help, because our capture of ``fe_*`` and our launch of ``dco_*`` are
``clk_tx`` arcs in the model, so the same multicycles would still be needed.
Note that the multicycles carry the top's ``clk_tx`` uncertainty (27.1 ps
setup), where our sign-off charges 108.5 ps on ``fe_*`` and 54.3 ps on
``dco_*``, so the top should add that difference itself. The file is not
for shift mode, where every port is timed on ``scan_clk`` in one cycle.

The models of release 1.1 are written so that a top that closes on them
also closes where the block's own sign-off looks. Sign-off counts each input
budget from the derated clock arrival at a reference register, late for
setup and early for hold, and a top counts it from the mean arrival, so
every input setup and hold arc carries half that register's early-to-late
spread (27.4, 19.5 and 15.2 ps on clk_tx, 25.8, 18.5 and 14.5 ps on clk_qtr
and 23.2, 16.8 and 13.2 ps on aclk at SS, TT and FF, and 27.1, 19.3 and
15.2 ps on scan_clk). Every check then takes a 5 ps guard, because the
layout tool's extraction and timer read up to 2.5 ps apart from sign-off on
some paths: inputs on their setup and hold arcs, and outputs on their late
arcs, which lose it on their early ones. ``aresetn``, and the scan inputs in
func, get a setup arc without clock latency that holds the late aclk
arrival at the reference register, to be used with the bound of the
boundary constraints:

.. code-block:: tcl

   set_max_delay 1808.4 -ignore_clock_latency -to [get_pins u_tx/aresetn]
   set_false_path -hold -to [get_pins u_tx/aresetn]
   set_max_delay 10000 -ignore_clock_latency -to [get_pins u_tx/scan_in*]
   set_false_path -hold -to [get_pins u_tx/scan_in*]
   set_max_delay 10000 -ignore_clock_latency -through [get_pins u_tx/scan_out*]
   set_false_path -hold -through [get_pins u_tx/scan_out*]

The project's model check (``make model-check``) times each model, in both
modes at SS, TT and FF, in a small top with one instance, the neighbours at
the port budgets and the boundary constraints above, and compares the worst
slack of each port group with the sign-off run on the full layout. It fails
any group at which a model reads more than 1 ps over sign-off, and lists
every gap of more than 10 ps below it with its cause. In R15 no group reads
more slack than sign-off. ``fe_*`` in func reads up to 36.5 ps less,
because sign-off credits clock reconvergence on the clk_qtr reference and
the model carries the full share, and the other groups read at most 15.2 ps
less, the guard and the timer's difference included. Model minus sign-off
on the release 1.1 views in R15, in ps, setup / hold:

.. list-table::
   :header-rows: 1

   * - part
     - ``fe_*``
     - ``tx_rst_n``
     - ``pa_*``
     - ``dco_*``
     - AXI in
     - AXI out
     - ``aresetn``
     - ``scan_in``
     - ``scan_out``
   * - func SS
     - -36.5 / -34.2
     - -6.1 / -4.6
     - -12.4 / -9.2
     - -11.1 / -8.3
     - -15.1 / -5.6
     - -7.4 / -7.3
     - -6.1 / -
     - 
     - 
   * - func TT
     - -27.8 / -26.7
     - -5.2 / -5.6
     - -10.9 / -7.7
     - -9.9 / -6.9
     - -11.7 / -5.1
     - -6.8 / -6.7
     - -5.9 / -
     - 
     - 
   * - func FF
     - -22.8 / -21.8
     - -5.3 / -6.1
     - -9.7 / -7.3
     - -8.9 / -6.9
     - -9.9 / -5.5
     - -6.8 / -6.4
     - -5.9 / -
     - 
     - 
   * - shift SS
     - -5.8 / -7.3
     - -6.2 / -8.6
     - -14.1 / -7.4
     - -14.2 / -7.9
     - -15.2 / -6.9
     - -11.2 / -9.9
     - -5.6 / -7.3
     - -6.4 / -9.2
     - -3.5 / -6.7
   * - shift TT
     - -6.2 / -7.2
     - -5.7 / -8.0
     - -11.8 / -6.7
     - -11.8 / -7.0
     - -11.8 / -5.9
     - -9.4 / -8.6
     - -5.7 / -6.7
     - -5.5 / -8.3
     - -3.8 / -6.3
   * - shift FF
     - -7.4 / -8.0
     - -6.7 / -9.0
     - -9.3 / -5.6
     - -9.2 / -5.9
     - -11.1 / -7.3
     - -7.8 / -6.8
     - -7.0 / -7.9
     - -6.0 / -9.1
     - -2.5 / -5.2

The 1.0 models of R8, written before this change, read up to 27.6 ps more
input slack than sign-off and 241 ps more at ``aresetn``. Since the view
writer changed, a rebuild of 1.0 writes its models the 1.1 way too.

Output checks against sign-off
------------------------------

The model check reads every output check of a model at most 18 ps below our
sign-off (2.0 and 2.1), 10 ps of band and the 8 ps guard. At SS the setup
checks of ``pa``, ``dco`` and ``s_axi_out`` and the hold check of
``scan_out`` come close to that: up to 17.7 ps on 2.0 and 17.97 ps on 2.1.
Run R39 traced it on ``pa_code[6]`` (rising) in func at SS on the 2.1 views,
the sign-off path beside the model check's top, in ps:

.. list-table::
   :header-rows: 1

   * - part
     - sign-off
     - top with the model
   * - ``clk_tx`` port driver
     - 24.8
     - 23.5
   * - clock tree, flop and output buffer to the port
     - 431.0, derated
     - 423.2, the arc (415.2 nominal and the 8.0 guard)
   * - data arrival
     - 455.8
     - 446.7
   * - capturing clock: edge, then arrival
     - 904.2 + 301.9, the late arrival at the reference register
       ``u_dsm.error2_sum[1]``
     - 904.2 + 275.0, the mean arrival there, as the neighbour's latency
   * - uncertainty, output delay
     - -27.1, -360.0
     - -27.1, -360.0
   * - slack
     - 363.2
     - 345.4

The model reads 17.8 ps less. Sign-off counts an output budget from the late
arrival at the reference register and the top from the mean, which costs
the model half the register's early-to-late spread, 26.9 ps (248.1 to
301.9 ps). The arc leaves out the 5% OCV derate, 20.8 ps in the model's
favour (the layout tool reads the path at 436.3 ps derated and 415.5 ps
without). The layout tool reads the path 5.3 ps slower than sign-off (1.8 ps
of it in extraction), the driver of the model check's top is 1.3 ps faster
and the arc's table 0.3 ps, and the guard takes 8.0 ps. On 2.0
``pa_code[2]`` splits the same way (29.7, 23.1, 3.7, 1.4 and 8.0 ps, 17.0 ps
in all). At TT and FF the parts are smaller, and 2.1's output checks stay
within 15.6 ps. The part beyond the guard
does not come from the view stage. The share comes from where sign-off and
a top count an output budget from, and the one term of the view stage, the
derate that the arcs leave out, is in the model's favour, so writing it in
would make the model read about 21 ps less, not more. The views therefore
stay as released. A top that derates the model's arcs reads that further
21 ps less at these checks at SS.

Record R35 gave 19.3 to 20.3 ps at these checks on the 2.1 layouts C to E.
The released 2.1 layout does not read so: its model check in R37, and on
the working build of layout E with the same checksums, reads 10.8 to
17.97 ps, so 2.1 is held to 2.0's limits again and no view changes.

Release 3.0's models read 5.3 to 18.2 ps less than sign-off at these
checks at SS. The largest is ``pa_code[6]`` setup in shift at SS (run R43),
which splits the same way: half the spread at the reference register
``u_rsmp.history[106]`` costs 26.5 ps (251.8 to 304.8 ps), the derate that
the arc leaves out gives back 20.2 ps, the guard takes 8.0 ps, and the
layout tool and the port driver the remaining 3.9 ps. That is 0.2 ps over
the 18 ps of 2.0's list, so 3.0's model check reads 2.0's list with that one
check widened to 19 ps.

Port budgets
============

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load,
against the mean clock arrival at our port registers. The budget is the
time the neighbour takes outside the block. Slacks are the worst of release 1.1's sign-off in R15 over all corners. The
AXI input setup slack fell from 461.3 ps in 1.0 to 244.9 ps, on the write
address into the new FREQ_OFFSET register, whose write decode is placed
with the new flops rather than beside the port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - worst setup / hold slack
   * - ``fe_data``, ``fe_valid``
     - clk_qtr phase, launched every fourth clk_tx edge
     - input 1.6 ns max, 60 ps min
     - 1,662.9 / 113.6 ps
   * - ``pa_code``, ``pa_valid``
     - clk_tx, captured every edge
     - output 360 ps max, 0 min
     - 367.1 / 49.7 ps
   * - ``dco_fword``, ``dco_valid``
     - clk_half phase, captured every second clk_tx edge
     - output 0.9 ns max, 0 min
     - 713.6 / 45.8 ps
   * - ``s_axi_*``
     - aclk
     - input and output 0.9 ns max, 0 min
     - 244.9 / 29.2 ps
   * - ``aresetn``
     - asynchronous
     - wire to the first synchronizer stage, one aclk period
     - 452.7 ps
   * - ``tx_rst_n``
     - clk_tx
     - input 0.45 ns max, 60 ps min
     - 201.1 / 85.8 ps
   * - ``scan_in``, ``scan_out`` and all functional ports, shift mode
     - scan_clk
     - 4 ns each side
     - 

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
``scan_en`` must be 0 whenever ``scan_mode`` is 0, because it also opens the
divided root gates on every ``clk_tx`` pulse. Switch ``scan_mode`` only with
both clocks stopped, and apply both resets after a test. The memories hold
undefined data after a test.

Reset sequence
==============

``tx_rst_n`` is synchronous to ``clk_tx`` at the pin. The front end, the
serializer and the DCO interface count their phase from the release of the
reset they share with the block. Let A be the first ``clk_tx`` edge at
which ``tx_rst_n`` is sampled low and R the first at which it is sampled
high again.

.. list-table::
   :header-rows: 1

   * - clk_tx edge
     - what happens
   * - A+3
     - ``pa_*`` idle. The divided clocks keep dividing in their phase
   * - A+4 or A+5
     - ``dco_*`` idle, on the second clk_half pulse after A+1, so the DCO
       interface always sees a full clk_half period
   * - A+6 to A+9
     - every clk_qtr flop cleared. ``fe_*`` words taken from A+1 on are
       dropped
   * - R+1
     - the divider restarts. A divided pulse on R+1 still belongs to the
       old phase
   * - R+3, then every second edge
     - clk_half pulses. The DCO interface captures ``dco_*`` on the
       following clk_half pulse
   * - R+5, R+9 and on
     - clk_qtr pulses, each with a clk_half and a clk_tx pulse. The front end
       launches on these edges, and the block samples ``fe_*`` on the next
   * - R+17
     - every functional flop of the three domains leaves reset, on a clk_qtr
       pulse
   * - R+18, R+19, R+21
     - first functional captures on clk_tx, clk_half and clk_qtr

No register or memory of the divided domains ever sees a period shorter
than its clock's, in reset or out of it. ``tx_rst_n`` must stay low for at
least 8 ``clk_tx`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles. A
shorter ``tx_rst_n`` pulse still runs the whole sequence from its own R,
with the ports idle by R+5. When ``tx_rst_n`` of one instance is asserted
alone, the top must release it on an edge that is a multiple of four
``clk_tx`` cycles from the shared release, or release that chain's
neighbours with it, since otherwise the divided phase moves under the
neighbours. After either reset the register file is sent to the transmit
side again, and transmission resumes once ``STATUS.SYNC_BUSY`` falls. A
capture that runs when either reset arrives ends with CAP_BUSY and CAP_DONE
at 0, and the memories keep every pair written until then. A capture start
that still waits for transmission is dropped by either reset, with TX_EN at
1 or at 0, so no capture runs when transmission is turned on again; in the
releases before 1.3.2, 2.2 and 3.2 a bus reset with TX_EN at 0 kept it
(*polar_tx release notes*).

In a four-state simulation of the netlist the divided flops are unknown
until their first pulse after power-up, so ``dco_*`` are unknown until R+5
and known from then on. Silicon divides from its power-up state and is
unaffected.

Erratum of 1.0 to 1.3.1 and 2.0: power-up
-----------------------------------------

In releases 1.0 to 1.3.1 and 2.0 the clk_tx root gate takes its enable from
``u_clkrst.root_enable``, a flop without reset that loads 1 on every
``clk_tx`` edge. It powers up unknown. When it powers up at 0, the gate drops
the first ``clk_tx`` edge, so a reset that is low from power-up runs one edge
late:

.. list-table::
   :header-rows: 1

   * - event
     - specified
     - with ``root_enable`` at 0 at power-up
   * - ``pa_*`` idle
     - A+3
     - A+4
   * - ``dco_*`` idle
     - A+4 or A+5
     - A+5 or A+6
   * - R and every edge after it
     - as in the table above
     - unchanged

The flop leaves 0 on the first edge and stays at 1, so the condition arises
only at power-up and after a scan load, since the flop is on a scan chain
(chain 7 as ``u_clkrst.root_enable$_DFF_P_`` in the chain descriptions of
1.3 and 2.0).
A scan pattern that loads it with 0 also holds the next capture edge of the
clk_tx domain, which the pattern generator sees in the netlist. A top that
holds the serializer and the DCO interface in the shared reset, as the
reset rule above asks, needs no action: both ports are unknown from
power-up until they go idle either way, a neighbour held in the shared
reset reads neither, and with the minimum length of 8 cycles they are idle
by A+6, before R. A top that reads
``pa_*`` or ``dco_*`` during a power-up reset, or after a scan test, must
wait for A+4 and A+6. Releases 1.3.2, 2.1 and later, and 3.0 and later hold
the root gate open while ``tx_rst_n`` is low and meet the table above in
every case.

``make power-up-erratum`` shows the erratum on the 1.3 RTL, the function of
1.0 to 1.3.1 and 2.0: with the flop at 0 the run fails because ``pa_*`` are
not idle after A+3 (they are from A+4), and with the flop at 1 it passes.
``make lp-power-up``, ``make small-power-up`` and ``make status-tests``
pass on the 2.2, 3.0 and 1.3.2 RTL with the flop at 0 and at 1. These are four-state runs of the RTL from
power-up, in ``make signoff``, and the 2.1 and 1.3 runs also in CI. The gate simulations of the released layouts did not show the
erratum, because none of their random start states drew a 0 for that flop.

Scan
====

There are eight chains, each inside one clock domain, shifted at 100 MHz on
``scan_clk`` with ``scan_mode`` and ``scan_en`` high. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop passes QN to the next
scan input, so a chain of odd length inverts its data.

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
     - 246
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

The project's scan shift simulation passed every chain on the netlist of
R8. In functional mode the chain ends are only bounded to one shift period,
and chain 0 ends in an aclk flop although the functional constraints time
``scan_out`` on clk_tx. The sign-off configuration lists that crossing with
its reason.

What the sign-off did not check
===============================

R8 ended with ``SIGNOFF PASS`` and the project's own checks passed after
it, so no sign-off item is open. The sign-off still leaves some things to
the top:

* the SRAMs have only a typical timing view with a 10% derate, so every
  path through them, the power and the IR drop are estimates,
* the SRAMs are black boxes in the GDS, the DRC and the LVS, and the DRC
  deck ran on 36 of the die's 150 windows,
* the LVS traced metal and vias to the cell pins and extracted no devices,
  because the kit has no LVS deck,
* the slow and the fast corner share one set of extraction rules,
* the equivalence of RTL and netlist rests on random simulation for 223 of
  6,334 compare points (20,000 cycles in 64 runs), all in the CORDIC's
  amplitude outputs,
* the equivalence compares only with ``scan_en`` at 0, and leaves the
  ``scan_out`` ports to the project's scan shift simulation.

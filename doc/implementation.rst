=======================
polar_tx implementation
=======================

polar_tx is built flat, as one level, from RTL to GDS by a small Tcl flow
driven by make. Each stage reads the database of the stage before it and
writes its own, and a stage reruns only when the checksum of its inputs
changes. Settings are kept in ``flow/polar_tx.cfg.tcl``, grouped by stage,
and the scripts find macros, ports and clock cells by query, so nothing
depends on coordinates copied from an earlier run.

Unless a figure names another run, the figures here come from run R3
(commit e4a8869), the clean ``make signoff`` run
described in the run records (*polar_tx runs*). R3 was built from the same
RTL and synthesis as R1 and R2.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - script
     - result
   * - synthesis
     - ``synth``
     - tool layer (``tools/``)
     - ``1_synth.v``
   * - floorplan, power grid, scan swap
     - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - global placement, scan stitching
     - ``global-place``
     - ``flow/global_place.tcl``
     - ``3_global_place.odb``
   * - repair and detailed placement
     - ``place``
     - ``flow/place.tcl``
     - ``4_place.odb``
   * - clock tree, balancing, repair
     - ``cts``
     - ``flow/cts.tcl``
     - ``5_cts.odb``
   * - routing, antennas, fill
     - ``route``
     - ``flow/route.tcl``
     - ``7_route.odb``
   * - ECO
     - ``eco``
     - ``flow/eco.tcl``
     - ``8_eco.odb``, ``final.odb``
   * - GDS and picture
     - ``finish``
     - ``scripts/gds_merge.py``
     - ``final.gds``
   * - hand-off views
     - ``handoff``
     - ``flow/finish.tcl``
     - ``handoff/``

Synthesis
=========

Synthesis maps the RTL at the slow corner (SS, 0.63 V, 100 C) onto the
three ASAP7 flavours, LVT, RVT and SLVT. LVT comes first in the list, and
the first flavour gives every flop, clock gate and clock buffer, so flops of
the other two flavours are barred in synthesis and in every later repair.
We take these cells from LVT because they sit on every timed path and on the
insertion budget of the clock tree. The SDFH scan flop alone costs about
110 ps of clock-to-output at SS against a 904.2 ps period. LVT is the fastest
flavour that does not count against the specification's 35% SLVT cap.
Logic cells may come from any flavour, and the repair steps of the layout
move them between flavours as timing allows.

The dont-use list bars the flops that have no scan twin (``DFFHQx4``,
``DFFLQx4``, ``DFFASRHQNx1``) and the latches, so that every register can
be swapped to SDFH after the floorplan. It also bars the ``xp`` and ``x1p``
sizes, as the platform does, to ease pin access in the 7.5-track rows. In
synthesis the scan flops themselves (``SDF*``) are barred too, because they
come in by the swap.

Registers are kept as written, with their polarity, so the equivalence
check can compare the netlist with the RTL register by register. The clock
gates are kept as instances that synthesis may not touch.

The synthesized netlist has 17,147 instances, 7 of them macros, with 1,836
registers. TAPS, the resampler's tap count, is 5, the largest value that the
specification allows. At TAPS 4 the first unit syntheses came to about
17,000 cells against the first estimate of 50,000, and no logic is added to
reach a size (run R1). The planned size is therefore about 20,000 placed
instances, which TAPS 5 gives (20,130 in R5), and the specification's cell
ceiling of 40,000 for the synthesized netlist is twice that.

Outline
=======

The outline follows from the first synthesis. Every flop is counted at the
area of its SDFH twin, since the swap comes right after the core is sized.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - how
   * - standard cells
     - 17,140
     - synthesized netlist
   * - cell area with scan twins
     - 2,583.8 um2
     - flops counted as SDFH
   * - macro area
     - 3,604.8 um2
     - 8.36 x 28.0 + 2 x (8.36 x 33.6) + 4 x (16.72 x 42.0)
   * - core area at 54%
     - 11,460 um2
     - (2,583.8 + 3,604.8) / 0.54
   * - core height
     - 86.400 um
     - sqrt(11,460 / 1.5) = 87.41, to the nearest 2.16 um step (40 steps)
   * - core width
     - 131.112 um
     - sqrt(11,460 x 1.5) = 131.11, on the 0.054 um site grid
   * - core ratio and utilization
     - 1.517, 54.63%
     - 6,188.6 / (131.112 x 86.400)
   * - margins
     - 4.32 um top and bottom, 6.48 um at the sides
     - side margin 1.5 times the other, so the die is 3:2 too
   * - die
     - 144.072 x 95.040 um
     - ratio 1.516

The height moves in steps of 2.16 um because that is where the 0.27 um rows
and the 0.048 um M4 tracks meet (8 rows, 45 tracks). Every macro pin is on
M4, and with the height on this step the north edge of the core lies on a
row boundary and on an M4 track at once, so a macro placed flush with it
has its pins on tracks. The step costs at most about 1.2% in the
ratio or the utilization, which is why the core is 1.517 rather than 1.5 and
54.6% rather than 54%. Before synthesis we expected about 43,000 cells and
a 162 x 108 um core, and the outline shrank with the synthesis.

The outline was frozen with the RTL and now stands in the flow's settings
(``core_width`` and ``core_height``), so the floorplan no longer derives it.
The fix of F1 made the netlist 112 cells larger (17,259 cells, 2,593.2 um2
with scan twins), and the derived core came out 0.108 um wider, with a die
over the specification's area goal (run R6). On the frozen outline that
netlist starts at 54.71%.

Macro placement
===============

The macros are placed by the script from the data flow, with a 2 um halo
each. Every pin of these fakeram and fakeregfile macros lies on M4 along the
left edge of the master, so R0 faces the pins west and MY faces them east.
Each macro's y is a multiple of the M4 pitch.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
     - reason
   * - input store (u_in)
     - west edge, centred vertically (x 6.48 to 14.84, y 33.50 to 61.50 um)
     - MY, pins east
     - the ``fe_*`` pins are on the west edge and the resampler reads it
       from the east
   * - delay lines (u_align, 2)
     - side by side, x 82.84 and 110.20 um, y 8.74 to 42.34 um
     - R0, pins west
     - they take the CORDIC output from the west and feed the phase path
       and interpolator, which run east to the ``dco_*`` and ``pa_*`` pins
   * - capture memories (u_cap, 4)
     - flush with the north edge in the east, x 32.56 to 137.55 um
     - MY, R0, MY, R0
     - two facing pairs, each with a channel between the pin faces

The delay lines are meant for the east third. The script starts them at
two thirds of the core width unless that leaves less than one channel
between the phase line and the east edge, and in this outline that limit
applies, so the pair starts at 58% of the core width. The two lines stand
one channel (19 um) apart, so the phase line has room in front of its pins.

The capture memories form two facing pairs (u_mem0 east-facing, u_mem1
west-facing, and the same for u_mem2 and u_mem3). The channels between the
pin faces are 19.008 um. The design review (*polar_tx design review*, DR12)
asked for at least 15 um, but a channel
must leave a row piece of at least 14 um between the halos after the end
caps, or the row gets no tap and is dropped. With 15 um the channels lost
their rows and taps, and with them the room for the hold buffers at the
macro inputs. So the channel is max(15, 14 + 2 x 2 + 1) = 19 um, rounded to
the site grid, and the capture row is 105.08 um long.

The middle pair, u_mem1 and u_mem2, stands back to back. Their full M4
obstructions need the wide-metal spacing of 0.072 um between them, so the
script adds that and rounds up to the site grid, which leaves them
0.094 um apart. In R2 they were 0.04 um apart, and the router flagged the
gap as the one spacing marker left in the layout.

Soft blockages 6 um deep cover the channel in front of every pin face
during global placement, so that the router and the hold buffers of the
macro inputs find room there later.

Rows and taps
=============

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed every 25 um, with end caps
at the ends of every row piece, and rows are cut around each macro halo.
Row pieces under 14 um are dropped, because they would get no tap. R3 has
1,166 end caps and 187 taps, and the sign-off placement check found the
farthest cell 12.4 um from a tap (limit 30 um).

Pins
====

Pins are placed by interface, in bands computed from the macro places and
the core, at a spacing of 0.384 um (eight tracks). East and west pins are
on M4, north and south pins on M5.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - band (um along the edge)
   * - front end (``fe_*``)
     - 65
     - west
     - 63.50 to 88.46, north of the input store
   * - DCO interface (``dco_*``)
     - 25
     - east
     - 42.72 to 52.32, around the middle
   * - PA serializer (``pa_*``)
     - 13
     - east
     - 21.26 to 26.26, around a quarter of the height
   * - AXI4-Lite (``s_axi_*``, ``aclk``, ``aresetn``)
     - 108
     - north
     - 6.48 to 30.56, west of the capture row
   * - ``clk_tx``
     - 1
     - south
     - 71.84 to 72.23, the middle, below u_clkrst
   * - ``tx_rst_n``
     - 1
     - south
     - two pitches west of ``clk_tx``
   * - test (``scan_*``)
     - 19
     - south
     - 72.80 to 80.10, east of ``clk_tx``

Power grid
==========

The grid has M1 and M2 rails along the rows, a mesh of M5 (0.12 um wide)
and M6 (0.288 um) stripes at a 5.4 um pitch, and M7 straps 0.544 um wide at
a 10.8 um pitch. The M7 straps are the block's supply pins (12 for VDD and
13 for VSS, running the full core height), and the transceiver top
connects to them from M8. The rails connect up to M5 through stacked vias,
and M5, M6 and M7 connect in turn. The default via arrays between M6 and M7
put V6 cuts 34 nm apart, under the kit's spacing, so the flow sets a cut
pitch of 0.078 um there. The macros bring their supplies as M4 stripes
across the whole macro, which the core's M5 stripes cross and connect to.

The floorplan stage stops if any supply pin is off the grid or any shape is
unconnected. The sign-off IR check found a static drop of 1.09% on VDD and
1.08% on VSS, the worst in the amplitude delay line (an estimate, because
each macro is assumed to draw 2 mW).

Scan
====

Every flop is swapped for its SDFH twin of the same drive and flavour right
after the floorplan (1,836 flops). The new cell keeps the flop's name and
its D, CLK and QN nets, and SE goes to ``scan_en``. The chains are stitched
after global placement, when the flops have places. There are eight chains,
each inside one clock domain. Every domain starts with one chain, and each
further chain goes to the domain whose chains are longest.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 0
     - aclk
     - 198
   * - 1, 2, 3
     - clk_half
     - 247 each
   * - 4
     - clk_half
     - 244
   * - 5, 6
     - clk_qtr
     - 234, 233
   * - 7
     - clk_tx
     - 186

Inside a domain the flops are split into vertical strips, one for each
chain, and each strip is walked in 10 um bands of rows, in alternate
directions. A synchronizer's first stage never ends a chain, because
``scan_out`` would then read it beside the second stage. SDFH has only a QN
output, so every flop inverts and a chain of odd length inverts its data.

Placement
=========

Global placement is timing driven, at a target density of 0.64. The
placement stage then gives each tie load its own tie cell, buffers every
port that switches, repairs slew and capacitance, and legalizes. The placed
timing is reported at SS with ideal clocks. In R3 the worst slack was
+26.7 ps on clk_half, in the CORDIC iterations, with 18,680 placed cells.

Clock tree
==========

``clk_tx`` enters in the middle of the south edge. The test clock mux
u_clkrst.u_mux_tx passes it, or ``scan_clk`` in shift mode, to the root
net, and the three root gates u_gate_tx, u_gate_half and u_gate_qtr sit
side by side in u_clkrst behind it. The divided clocks are generated clocks
on the gate outputs, so the three trees share one head of port buffer, mux
and gate. The datapath gates (u_gate_tx_dp, u_gate_half_dp, u_gate_qtr_dp)
sit below the root gates, and the capture gate below clk_half. ``aclk`` has
its own test mux, u_mux_aclk, with the register-file gate below it.
``scan_clk`` gets a port buffer of its own, since port buffering passes
over it while it is held in functional mode.

The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, with
``BUFx12`` at the root), clustering at most 24 sinks within 40 um. Its
wires are estimated on M5, where the trunks are routed. The tool layer
bounds the builder's skew and the slew at the register pins, because
otherwise it spends skew on data paths.

The SRAM clock pins are taken off the tree before it is built, since the
builder would put the macros on a tree of their own, well ahead of their
registers. After the tree each macro gets a buffer of its own beside its
clock pin, fed from the net above the nearest leaf buffer of its clock, so
the macro sits at the depth of its registers without a long leaf wire.

Trunk nets get a rule of twice the normal spacing on M5 to M7, and clock
nets route on M5 to M7. The width stays, because wider M5 to M7 wires would
need cuts as wide as the metal, which the kit lacks. Leaf nets keep the
default rule, since they drop to the register pins on M1.

A balancing step follows. It reads the worst flop pairs between the trees
of different ratios that exchange data, at SS and FF, and adds a buffer
below the earlier tree's gate while any pair is more than 60 ps apart. The
shared root never moves. In R3 the worst pair was 9.5 ps after the tree, so
nothing was added (8.9 ps in R2)::

    balance: worst pair 9.5 ps, within 60.0

The sign-off clocks check measured the routed layout of R3. Arrival is
counted from the ``clk_tx`` pin (from ``aclk`` for the aclk tree) and
averaged over the registers of each tree.

.. list-table::
   :header-rows: 1

   * - tree
     - mean arrival at SS
     - mean arrival at FF
   * - clk_tx
     - 321.1 ps
     - 185.0 ps
   * - clk_half
     - 322.3 ps
     - 184.3 ps
   * - clk_qtr
     - 325.2 ps
     - 183.0 ps
   * - aclk
     - 308.0 ps
     - 183.2 ps

The same check reported 32.4 ps of skew (limit 80 ps) and 24.1 ps of slew
at the register clock pins at TT (limit 60 ps).

The project's clock report (d396fac), run on the same layout after R3, puts
the latest sinks at 332.5 ps for clk_tx (cap 350 ps), 371.4 ps for clk_half
and 365.2 ps for clk_qtr (cap 420 ps) at SS. The latest divided sinks are SRAM
clock pins (u_cap.u_mem3 and the input store). The worst pair between
ratios there was 10.2 ps against the 60 ps target. The worst slew anywhere
in the tree, 91.4 ps at SS, is at the output of the input store's own clock
buffer. The constraints set no clock-path slew limit.

Since F2 the report judges the caps on the late arrivals with the 5% OCV
derate of the slow corner. The layout of R7 and R8 reads 343.6 ps at the
latest clk_tx sink, 403.0 ps at the latest clk_half sink (an SRAM clock pin)
and 376.0 ps at the latest clk_qtr sink at SS, or 327.2, 383.9 and 358.1 ps
without the derate. The whole tree sits about 12 ps later than in R5, which
leaves clk_tx 6.4 ps under its cap.

Repair margins
==============

After the tree the design is repaired in four scenes, both modes at SS and
FF, for slew and capacitance, then setup with an 80 ps margin and hold with
a 16 ps margin. The same repair runs again on the global routes. The margins
cover the change from placement estimates to extracted parasitics, which
the repair cannot see, and they set the final margins rather than leaving
them to placement. Until R6 they were 10 and 12 ps, the figures below.

.. list-table::
   :header-rows: 1

   * - hold at FF (func)
     - R2
     - R3
   * - after the tree (estimate)
     - +12.1 ps
     - +12.0 ps
   * - after repair on global routes (estimate)
     - +12.1 ps
     - +12.1 ps
   * - routed and extracted (flow)
     - +9.0 ps
     - +10.9 ps
   * - sign-off
     - +8.8 ps
     - +10.3 ps

So the extracted hold lost 1 to 3 ps against the estimate, and the 12 ps
margin leaves about 9 to 10 ps in hand. Setup at SS moved the other way
(from +44.6 to +59.1 ps in R3). With those margins the first layout of the
F1 netlist routed at only +35.2 ps at SS (R6), since nothing asked for more.
At 80 and 16 ps the same netlist routes at +124.0 ps setup at SS and
+14.0 ps hold at FF, and signs off at +137.1 and +13.8 ps, for about 500
more cells (R7). The SRAM inputs need 50 ps of hold at every corner in the
kit's typical view. R3 has 1,300 hold buffers, 659 added after the tree and
641 on the global routes.

Routing
=======

Signals route on M2 to M7, and M1 is left to the cell pins. M8 and M9 are
left to the transceiver top. Every layer is derated by 25% in global
routing, and any overflow stops the stage, since detailed routing would
then leave shorts and take far longer. In R3 the first global routes
overflowed on 1,074 tracks, and the router's own iterations cleared them to
0 at 13.9% usage.

Where an M5 track lies on the inner edge of a macro's pin column, the
router drops onto the pin from M5, and the M4 landing reaches into the
macro's supply stripes. A routing blockage on M5 over each macro's pin
column, reaching 0.1 um past the pins, makes the router come in along M4.
Without it a trial route of the R2 database ended with 221 violations, all
on M4 at the macro edges.

The antenna check runs after global routing and after detailed routing,
with a repair in between if needed. R3 found no antenna violation. Detailed
routing then ran to 0 violations, with 127.7 mm of wire and 195,041 vias.
The fill uses the decap and filler cells of every flavour, since each
implant layer must be closed along the row (27,182 fill cells in R3).

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - wire (mm)
     - 20.7
     - 38.5
     - 26.0
     - 20.6
     - 16.4
     - 5.6

ECO
===

The ECO stage extracts the routed layout and counts the misses in all four
scenes (setup, hold, slew, capacitance and fanout). With none it passes the
routed layout on unchanged, as it did in R2 and R3::

    eco: 0 misses on the routed layout

Otherwise it runs one round of repair in which only new and resized cells
may move, routes again incrementally and refills. ``final.odb`` and
``final.def`` are the ECO stage's output and the input of every later step.

GDS
===

The GDS is the DEF with the kit's cell layouts merged in by KLayout. The
fakeram and fakeregfile macros have no GDS in the kit, so they stay as
their LEF abstracts, and sign-off takes them as black boxes with their LEF
pins. The merge counts the vias in both files and stops if the GDS lost
any::

    gds_merge: kept as abstracts: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
    gds_merge: 212080 vias in the GDS, 212080 in the DEF

Layout pictures
===============

Every release's views target draws its final DEF into ``reports/final.png``
of its build folder. ``scripts/layout_picture.tcl`` reads the kit's LEFs
and the DEF into OpenROAD and saves the image without the supply nets, with
``QT_QPA_PLATFORM=offscreen``. For releases 1.3 and 1.3.2, ``make metal``
and ``make metal-status`` also draw the GDS with ``scripts/spare_picture.py``,
which reads the spare map and marks the spares that the fix uses. It writes
the whole die to ``reports/spares_used.png`` and the region around the used
spares to ``reports/spares_used_zoom.png``. The pictures of the release
notes are copies of these files:

.. list-table::
   :header-rows: 1

   * - picture
     - release and run
     - copy of
   * - ``doc/polar_tx_layout.png``
     - 1.3, R23
     - ``build/polar_tx_metal/reports/spares_used.png``
   * - ``doc/polar_tx_spares_used.png``
     - 1.3, R23
     - ``build/polar_tx_metal/reports/spares_used_zoom.png``
   * - ``doc/polar_tx_compact_layout.png``
     - 2.0, R32
     - ``build/polar_tx_compact/reports/final.png``
   * - ``doc/polar_tx_low_power_layout.png``
     - 2.1, R36
     - ``build/polar_tx_low_power/reports/final.png``
   * - ``doc/polar_tx_1_3_2_spares_used.png``
     - 1.3.2, R51
     - ``build/polar_tx_metal_status/reports/spares_used.png``
   * - ``doc/polar_tx_1_3_2_spares_zoom.png``
     - 1.3.2, R51
     - ``build/polar_tx_metal_status/reports/spares_used_zoom.png``
   * - ``doc/polar_tx_2_2_layout.png``
     - 2.2, R51
     - ``build/polar_tx_low_power/reports/final.png``
   * - ``doc/polar_tx_3_2_layout.png``
     - 3.2, R51
     - ``build/polar_tx_small_rows/reports/final.png``

Hand-off views
==============

``make handoff`` writes the views of the final layout into
``build/polar_tx/handoff/``, next to ``build/polar_tx/final.gds``. The
abstract, the netlist (without taps and fill) and the constraints of both
modes come from one session. The timing model and parasitics are written
for SS, TT and FF, each in a session of its own, because with several
corners loaded the fast model took the slow corner's clock-to-output. The
models are built from the functional constraints without the driving cells
of the ports, which the model would otherwise count into every arc. The
transceiver integration notes (*polar_tx integration notes*) list the views.

Release 1.3's views come from its fix database and have the names of 1.0's,
in its own build folder, with the chain description and the spare map
beside them. The folders of the 1.x releases are:

.. list-table::
   :header-rows: 1

   * - view
     - releases 1.3 and 1.3.1 (current)
     - release 1.2
     - releases 1.1 and 1.0
   * - GDS
     - ``build/polar_tx_metal/final.gds`` (``make metal``)
     - ``build/polar_tx_spare/final.gds`` (``make spare``)
     - ``build/polar_tx_eco/final.gds`` (``make eco``),
       ``build/polar_tx/final.gds`` (``make finish``)
   * - abstract, netlist without taps and fill, constraints per mode
     - ``build/polar_tx_metal/handoff/polar_tx.lef``, ``polar_tx.v``,
       ``polar_tx_func.sdc``, ``polar_tx_shift.sdc`` (``make metal-handoff``)
     - ``build/polar_tx_spare/handoff/`` (``make spare-handoff``)
     - ``build/polar_tx_eco/handoff/``, ``build/polar_tx/handoff/``
   * - parasitics per corner
     - ``build/polar_tx_metal/handoff/polar_tx_{SS,TT,FF}.spef``
     - ``build/polar_tx_spare/handoff/``
     - as above
   * - timing models, func and shift at SS, TT and FF
     - ``build/polar_tx_metal/handoff/polar_tx_{func,shift}_{SS,TT,FF}.lib``
     - ``build/polar_tx_spare/handoff/``
     - as above
   * - scan chain description
     - ``build/polar_tx_metal/handoff/polar_tx_chains.tsv``
     - none
     - none
   * - spare map
     - ``build/polar_tx_metal/handoff/polar_tx_spares.txt``, with the spares
       used marked
     - ``build/polar_tx_spare/handoff/polar_tx_spares.txt``
     - none
   * - boundary constraints for the top
     - ``constraints/polar_tx_boundary.sdc``, committed
     - the same file
     - the same file

``make`` builds the views of all four 1.x releases. Releases 2.0 and 2.1
have views of the same names, in ``build/polar_tx_compact/`` (``make
compact-handoff``) and ``build/polar_tx_low_power/`` (``make lp-handoff``):
the GDS, the abstract, the netlist without taps and fill, the constraints
per mode, the parasitics per corner, the timing models per mode and corner,
the chain description (``polar_tx_chains.tsv``) and the spare map
(``polar_tx_spares.txt``) in ``handoff/``.

Sign-off figures
================

The targets tables of the release notes take their figures from the
sign-off run, except for these, which come from the project's own reports
on the final layout:

* insertion delay, skew, the spreads of exchanging pairs and the clock-path
  transition from the clock report, which judges the caps on the
  late-derated arrivals,
* the spare figures from the spare-cell report,
* the timing model figures from the model check,
* on 2.1, the transition and arrival at the register-file clock pins from
  the gate sizes report (``make lp-gate-sizes``), and the power with both
  delay lines served from memory from the power table (``make
  lp-power-table``, record R36),
* on 3.0, the ten SRAM clock pins from the clock report's SRAM section, the
  driver sizes from the gate sizes report (``make small-gate-sizes``), the
  power table from ``make small-power-table``, and the IR drop at each
  macro from the sign-off run's voltage map (record R43).

Timing budgets
==============

The budgets below follow from the clock periods and from the port budgets
of the interface document (*polar_tx interface*), counted from the mean
clock arrival at our registers at SS. The setup uncertainty is 3% of the
capture period, and the SDFH flop takes about 43 ps of setup and 110 ps from
clock to output at SS.

.. list-table::
   :header-rows: 1

   * - path
     - time for our logic
     - derivation
   * - modulator error feedback, two samples
     - about 684 ps
     - (904.2 - 27.1 - 43 setup) / 1.05 - 110 clock-to-output
   * - ``pa_*`` output
     - 517.1 ps
     - 904.2 - 360 - 27.1
   * - ``dco_*`` output
     - 854.1 ps
     - 1808.4 - 900 - 54.3
   * - ``s_axi_*`` inputs and outputs
     - 854.1 ps
     - 1808.4 - 900 - 54.3
   * - ``fe_*`` input
     - 1,908.3 ps
     - 3616.8 - 1600 - 108.5
   * - ``tx_rst_n`` input
     - 427.1 ps
     - 904.2 - 450 - 27.1
   * - phase delay line read data to ``dco_*``
     - 5 clk_half cycles
     - fixed pipeline, matched by the DCO's two-point injection

In functional mode the port registers sit within 2 ps of their domain's
mean arrival in R3, so the budgets hold at the registers as they stand. The
worst output setup slack was 361.9 ps (``pa_code[10]`` at SS). The worst
setup path in R3 runs through the CORDIC iterations, with 73.4 ps to spare
at SS.

Repeatable builds
=================

``make`` must give the handed-off layouts again from committed files, byte
for byte in ``final.def`` and ``final.odb``, on any machine of this kind and
on any day. The checksums of 1.0 to 1.3 are in ``eco/release_*.sha256``,
and each release's stage starts only once the one before it matches. The
GDS writer stamps the time, so a GDS is compared by content, layer by
layer, and never by checksum.

Each stage reruns when the checksum of its inputs changes, whatever their
dates (``scripts/stamp.sh``). Up to 1.3 the 1.0 ECO stage still ran again
in every ``make`` (*polar_tx design review*, J5). With nothing to repair it
passes the routed database on by copy, and Tcl's ``file copy`` gives the
copy the source's date cut to whole seconds. The copy was therefore older
than the stamp written just before the stage, and make took it as out of
date. The stages now copy with ``cp``, which dates the copy when it is
made. The steps after a stage (patch files, GDS, pictures, views, clock
reports) follow the dates of their inputs, which change only when a stage
writes them. On a finished build a second ``make all`` ran no stage (0.7 s,
record R25).

The search of every stage for other results that depend on the run found
these, each with its cure:

.. list-table::
   :header-rows: 1

   * - result
     - how it depended on the run
     - cure
   * - 1.1 change list
     - an equivalence run with a wall-time budget, whose truncated list was
       taken as complete: 24 or 43 registers by the machine's load
     - committed (``eco/changes_1.1.txt``) and proved by
       ``make eco-equivalence``; the generator runs on demand with a budget
       in steps and fails on a truncated or undecided result
   * - 1.3 change list
     - the same run, on the 1.1 and 1.3 syntheses
     - committed (``eco/metal/changes_1.3.txt``); the generator is complete
       on this pair
   * - databases passed on by copy
     - dated by the source, cut to the second, so older than the stage's
       stamp
     - copies dated when made
   * - every layout and synthesis step
     - the threads' count can change placement, routing and mapping
     - 8 threads everywhere (``THREADS``), at which the checksums were
       taken; a build at another count is not expected to match
   * - equivalence proofs (CI, 1.1 ECO, 1.3 reference and its twin)
     - a wall-time budget of 900 or 1,800 s, against 4 to 40 s of use;
       under a budget in steps these jobs lose their hints and end
       undecided (565 points on the 1.1 job)
     - kept on wall time: only a pass passes, so a loaded machine can stop
       the build but never change a result
   * - scripts that write patches, plans and reports
     - Python's set order changes with the hash seed
     - every output is written in sorted or file order; the 1.1 patch and
       the 1.3 reference came out the same under two hash seeds
   * - GDS
     - stamped with the time of writing
     - compared layer by layer (``scripts/gds_compare.py``), never by
       checksum

No stage reads a seed, the clock or a random source, and the sign-off
command's random cycles and bench seeds are its own.

Build targets
=============

The test command, which CI runs, is ``make ci``. It runs the testbench with
coverage and mutants through the sign-off command, the release 1.1
testbench on the patched RTL, the release 1.3 testbench with coverage and
mutants on its patched RTL, the flow from synthesis through global
placement, the floorplan and scan check together with a case it must fail,
the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed DEF, and the change-list check on a truncated
report, which it must refuse. For release 2.0 it runs the flow from
synthesis through global placement, the floorplan and scan check with
2.0's figures and its macro-gap case, the equivalence check of the placed
netlist against the 1.3 RTL, and the early sign-off on the placed DEF. For
release 2.1 it runs the same four steps on the 2.1 RTL, with the floorplan
compared with 2.0's and a pin moved by one slot that the check must fail,
the short form of the differential simulation of the 2.0 and 2.1 RTL with a
packing fault that it must find, the comparison of the delay lines alone
with its pointer fault, the power table on a cut per-instance power
file, which it must refuse, and the power-up test on the 2.1 RTL and on the
1.3 RTL, where it must fail as the erratum of the released levels. For
release 3.0 it runs the flow from synthesis through global placement, the
floorplan and scan check with 3.0's figures and its five failing cases, the
equivalence check of the placed netlist against the 3.0 RTL, the early
sign-off on the placed DEF, and the short form of the differential
simulation of the 2.1 and 3.0 RTL with the two wrapper faults that it must
find. For release 3.1 it runs 3.0's synthesis through global placement, the
floorplan and scan check with 3.1's figures, its rows rule and the
comparison with 3.0's floorplan, the two failing cases (3.0's floorplan
without its corner rows, and ``scan_en`` moved), the equivalence check of
the placed netlist against the 3.0 RTL, and the early sign-off. 2.1's and
3.1's steps now run on 2.2 and 3.2, 3.1's on 3.2's synthesis of its own
RTL, the release 1.3 testbench on the 1.3.2 RTL, and the three status tests
pass on the 1.3.2, 2.2 and 3.2 RTL and fail on 1.3.1's, 2.1's and 3.1's
(``make status-tests``, ``make status-tests-fail``). That makes 40 steps.
The flow stops on a
constraint that matches nothing, an unconstrained endpoint, a misplaced
macro or an unconnected supply pin.

The other targets are:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make place``
     - synthesis through detailed placement
   * - ``make``
     - the GDS and views of releases 1.0, 1.1, 1.2 and 1.3 (1.3.2 with
       ``make metal-status-handoff``, 2.0 with ``make compact-handoff``, 2.2
       with ``make lp-handoff``, 3.0 with ``make small-handoff``, 3.2 with
       ``make rows-handoff``)
   * - ``make signoff``
     - a clean build of 1.0 through its ECO stage, GDS and views, the
       sign-off command and the project's own checks, then the same for the
       release 1.1 ECO on that layout, with the equivalence of its netlist,
       for the release 1.2 ECO on the 1.1 layout, the release 1.3 fix on the
       1.2 layout as the base, checked against its checksums with the proof
       of its reference netlist, and the release 1.3.2 fix on the 1.3
       layout, with the proof of its reference, and the status tests, and
       for releases 2.0, 2.2 and 3.0 from synthesis, with the equivalence
       jobs, differential simulations, power tables, power-up tests and
       gate sizes of 2.2 and 3.0, and the power-up erratum on the 1.3 RTL,
       and for release 3.2 from synthesis, with its equivalence job, power
       table and gate sizes; each release must match its hand-off
       checksums, and it fails if any level fails
   * - ``make rows-handoff``
     - release 3.2 from synthesis of its RTL, and its GDS, views, chain
       description and spare map in ``build/polar_tx_small_rows/``, checked
       against its hand-off checksums, with its abstract's size and pins
       compared with 3.0's
   * - ``make rows-own-checks``
     - the project's own checks on the 3.2 layout, as for 3.0, with the
       floorplan and scan check on 3.1's figures, the rows rule, the fill on
       the routed layout, the comparison with 3.0's floorplan and their
       failing cases, 3.0's five floorplan cases on 3.1's floorplan, the
       row cut trial and the rows report on every released layout, in ``build/own_checks_small_rows/`` and
       ``runs/crossing_report_small_rows.rst``
   * - ``make rows-trials``, ``make rows-cut-trials``, ``make rows-released``
     - the two south-band arrangements of 3.1 to global route, in
       ``build/polar_tx_small_rows_trial/``; the phase line placed for 260,
       261 and 262 sites of rows to the east edge, of which the cut must
       drop the first two; the rows rule reported on 1.0 to 3.0, in
       ``build/rows_released/``
   * - ``make rows-power-table``, ``make rows-gate-sizes``
     - 3.1's power by unit and kind, held to 23.5 mW, and its SRAM clock
       pins for every gate and buffer size, held to 60 ps at SS
   * - ``make small-handoff``
     - release 3.0 from synthesis of its RTL, and its GDS, views, chain
       description and spare map in ``build/polar_tx_small/``, checked
       against its hand-off checksums
   * - ``make small-own-checks``
     - the project's own checks on the 3.0 layout, as for 2.1, with the
       floorplan and scan check on 3.0's figures and its five failing cases,
       in ``build/own_checks_small/`` and ``runs/crossing_report_small.rst``
   * - ``make small-trials``
     - both outlines of the 3:2 slot and both delay-line arrangements to
       global route, with their timing, wire lengths, congestion maps and
       pictures, in ``build/polar_tx_small_trial/``
   * - ``make small-diff``, ``make small-diff-full``, ``make small-diff-fails``,
       ``make small-diff-full-fails``
     - the differential simulation of the 2.1 and 3.0 RTL in its short form
       (one seed, delay 127 on both lines and one full capture read-back) and
       its full form (every delay 0 to 127 on both lines, 64 seeds, which
       ``make -j4`` runs side by side), and the two wrapper faults of
       ``tests/cases/diff_small_fault`` that each form must find
   * - ``make small-power-table``
     - the power of 3.0's sign-off run by unit and kind, with the figure
       for both delay lines served from memory, each held to 23.5 mW
   * - ``make small-power-up``
     - the power-up test on the 3.0 RTL with ``u_clkrst.root_enable`` at 0
       and at 1, both of which must pass
   * - ``make small-gate-sizes``, ``make gate-sizes-aim-fails``
     - the transition at every SRAM clock pin of 3.0 for every gate and
       buffer size, with every pin as laid out held to 60 ps at SS, and
       2.1's layout under the same aim, which must fail on its six
       register-file pins
   * - ``make lp-handoff``
     - release 2.2 from synthesis of its RTL, and its GDS, views, chain
       description and spare map in ``build/polar_tx_low_power/``, checked
       against its hand-off checksums
   * - ``make lp-own-checks``
     - the project's own checks on the 2.2 layout, as for 2.0, with the
       floorplan compared with 2.0's and its moved-pin case, and the clock
       report under a 55 ps limit that must count the input store's SRAM
       clock pins over it, in
       ``build/own_checks_low_power/`` and
       ``runs/crossing_report_low_power.rst``
   * - ``make lp-diff``, ``make lp-diff-full``, ``make lp-diff-fails``
     - the differential simulation of the 2.0 and 2.1 RTL: 26 delays with
       one seed, every delay 0 to 127 on both lines with ten seeds, and the
       packing fault of ``tests/cases/diff_packing_fault`` that it must find
       (``DIFF_FAULT`` names another)
   * - ``make lp-diff-line``, ``make lp-diff-line-fails``
     - the delay lines of 2.0 and 2.1 compared alone, with gaps in the
       line's input valid, and the fault of
       ``tests/cases/diff_packing_fault/pointer_without_valid.patch`` (a
       write pointer that moves without a valid sample), which it must find
   * - ``make lp-power-table``
     - the power of 2.1's sign-off run by unit and kind, with the figure
       for both delay lines served from memory, each held to 23.5 mW
   * - ``make lp-power-up``, ``make power-up-erratum``
     - the RTL from power-up in four states with ``u_clkrst.root_enable``
       at 0 and at 1 and a reset held from power-up, ``pa_*`` idle from A+3
       and ``dco_*`` by A+5: 2.1 must pass both, and 1.3 must pass at 1 and
       fail at 0 on ``pa_*`` at A+3, the erratum of 1.0 to 1.3.1 and 2.0
   * - ``make lp-gate-sizes``
     - the transition at each register-file clock pin of 2.1 for every
       gate size, between 10% and 90% of the swing, and its clock arrival
   * - ``make compact-handoff``
     - release 2.0 from synthesis of the 1.3 RTL, and its GDS, views, chain
       description and spare map in ``build/polar_tx_compact/``, checked
       against its hand-off checksums
   * - ``make compact-own-checks``
     - the project's own checks on the 2.0 layout, with the spare-cell
       report and its twin and the floorplan and scan check with 2.0's
       figures and its macro-gap case, in ``build/own_checks_compact/`` and
       ``runs/crossing_report_compact.rst``
   * - ``make compact-trials``
     - the two capture-row arrangements of 2.0 to global route, with their
       timing, wire lengths, congestion maps and pictures, in
       ``build/polar_tx_compact_trial/``
   * - ``make metal-status-handoff``
     - the release 1.3.2 fix on the 1.3 layout, and release 1.3.2's GDS,
       views, chain description, spare map and pictures in
       ``build/polar_tx_metal_status/``
   * - ``make metal-status-changes``, ``make metal-status-reference``,
       ``make metal-status-equivalence``
     - 1.3.2's change list against the committed one, its reference netlist
       (``build/polar_tx_metal_status/1_reference.v``), and the proof of the
       reference against the 1.3.2 RTL with its twin
   * - ``make status-tests``, ``make status-tests-fail``
     - the capture reset, status code and power-up tests on the 1.3.2, 2.2
       and 3.2 RTL, and the first two failing on their own misses on the
       1.3.1, 2.1 and 3.1 RTL, in ``build/status_tests/``
   * - ``make metal-handoff``
     - the release 1.3 fix on the 1.2 layout, and release 1.3's GDS, views,
       chain description, spare map and pictures in ``build/polar_tx_metal/``
   * - ``make metal-bench``
     - the release 1.3 testbench on the 1.3.2 RTL, with coverage and
       mutants, through the sign-off command
   * - ``make metal-own-checks``
     - the project's own checks on the 1.3.2 layout, with the GDS
       comparison against 1.3, the spare-cell report's fix mode against 1.2's
       ties and their twins, in ``build/own_checks_metal/`` and
       ``runs/crossing_report_metal.rst``
   * - ``make metal-reference``
     - the 1.3 reference netlist: the 1.3 RTL synthesized with the 1.1 build
       choices, and the cones of the committed change list put into the 1.1
       patched netlist (``build/polar_tx_metal/1_reference.v``)
   * - ``make metal-equivalence``
     - the project's own equivalence job of the 1.3 reference netlist with
       the patched RTL, and its twin, a reference with two inputs of one new
       cell swapped, which must be found different
   * - ``make eco-changes``, ``make metal-changes``
     - the change lists of 1.1 and 1.3, made on demand and compared with the
       committed ones; each fails when the comparison leaves anything
       truncated or undecided, which the 1.1 one does
   * - ``make metal-clock-spacing``
     - the places where the 1.3 fix's wires lie inside a clock net's
       non-default spacing, with their coupling at SS
   * - ``make spare-handoff``
     - the release 1.2 ECO on the 1.1 layout, and release 1.2's GDS, views
       and spare map in ``build/polar_tx_spare/``
   * - ``make spare-own-checks``
     - the project's own checks on the 1.2 layout, with the transition limit
       and the spare-cell report and its twin, in ``build/own_checks_spare/``
       and ``runs/crossing_report_spare.rst``
   * - ``make eco-handoff``
     - the patches applied, the patched RTL synthesized, the ECO on the 1.0
       layout, and release 1.1's GDS and views in ``build/polar_tx_eco/``
   * - ``make eco-bench``
     - the release 1.1 testbench on the patched RTL, through the sign-off
       command
   * - ``make eco-equivalence``
     - the project's own proof of the 1.1 netlist patched from the committed
       change list against the 1.1 RTL, with the change-list check and the
       patch-name clash case, which must fail
   * - ``make eco-own-checks``
     - the project's own checks on the ECO layout, in
       ``build/own_checks_eco/`` and ``runs/crossing_report_eco.rst``
   * - ``make handoff``
     - the GDS and the hand-off views, in ``build/polar_tx/handoff/``
   * - ``make own-checks``
     - the project's own measurements (clock tree, SLVT share, scan shift,
       reset simulation, crossing report, model check), each with a case it
       must fail
   * - ``make slack``
     - the sign-off timing and electrical checks alone, on the last layout

Release 1.1 ECO
===============

Release 1.1 (*polar_tx specification*, section Release 1.1) is built as a
functional ECO on the 1.0 routed database, the way a late change to a
handed-off block is built. The 1.0 RTL, testbench, model and layout scripts
are unchanged, so ``make`` still rebuilds the 1.0 database, and ``make
eco-handoff`` builds the ECO in ``build/polar_tx_eco/``.

Patch
-----

The RTL, model and testbench changes are the patches in ``eco/``, which make
applies to copies in ``build/polar_tx_eco/src/``. The patched RTL is
synthesized with the same script, once the 1.0 RTL has been synthesized
again (it must give the 1.0 netlist byte for byte) to record how its
operators were built, so that the new netlist builds them alike. The
mapping of plain logic still differs all over the netlist, so the netlists
are not compared as text. The stage reads the committed change list
``eco/changes_1.1.txt``: the 43 registers whose next state changed,
``s_axi_rdata[15:0]`` (the new read-back and the ID bits),
``s_axi_rresp[1]``, ``s_axi_bresp[1]``, ``set_pending`` (the new address)
and ``u_phase.fword[23:0]``.

The list is an input of the stage, like the RTL patch, and is never derived
during the build. Up to 1.3 the build made it itself, by an equivalence run
of the two netlists with the 48 new registers cut out and their outputs
made inputs, so that every other register pairs by name. That run stops at
a list that it marks as truncated, and leaves 32 points of
``u_rsmp.pair[63:32]`` undecided, and under load it found only the 24
registers of ``u_phase.fword`` in some runs. A clean build then patched
part of the change and the checks stopped it (*polar_tx design review*,
J1). ``make eco-changes`` now runs that comparison on demand, with the
stages of both syntheses as hints and a budget of 20 million steps in place
of wall time, and writes a list only when nothing is truncated, undecided
or open. On the 1.1 pair it still ends with the list truncated and the same
32 points undecided (three runs in record R25, each the same), so it fails,
and the committed list is the 43 registers that run R15 found. What stands
behind it is ``make eco-equivalence``, the proof of the netlist patched
from it against the 1.1 RTL, which would fail on a missing register.

``flow/eco_patch.py`` then copies the new fan-in cone of each changed
register and new register, up to registers, ports and constants, and stops
wherever a net's cone is built exactly as in the 1.0 netlist and its driver
is still in the 1.0 layout with the same function. Such a net is reused::

    eco patch: 43 endpoints changed, 48 new registers, 385 new cells, 178 nets reused

The same patch applied to the 1.0 netlist gives ``1_patched.v``, the ECO's
synthesized netlist for sign-off. The ECO layout's netlist is proved
against the patched RTL at the end (``make eco-equivalence``).

Layout
------

``flow/offset_eco.tcl`` starts from a copy of the 1.0 ``final.odb``, after
checking the rebuilt 1.0 DEF and database against the checksums of the
handed-off layout (``eco/release_1.0.sha256``). In order:

* Fill is taken out and the patch is applied: the new cells, the new
  registers as their SDFH twins, and the 43 endpoints reconnected. Cells
  left without readers are removed, back to registers and macros (168 in
  run R14, gates and repair buffers of the old cones).
* Each new cell starts at the mean place of the cells it connects to. Each
  new register takes the leaf net of a sibling, a 1.0 register on the same
  clock in the synthesized netlist, the one nearest to where its logic puts
  it on a leaf that has room, and starts at that sibling's place. A leaf
  takes new sinks up to a third of its pins, because the register-file gate
  drives 47 flops on four leaves and takes 16 new ones. No clock gate or
  clock buffer is added.
* The rows under every clock wire on M2 are closed while the new cells are
  legalized, with every 1.0 cell locked. Flops, full adders and some XOR
  cells have pins or obstructions on M2, and in R11 a new full adder under a
  clock wire made the router move that wire.
* The new flops join the shortest scan chain of their clock domain, 32 aclk
  flops in chain 0 and four clk_half flops in each of chains 1 to 4. Every
  clk_half chain already held 246 or 247 flops, so the longest chain grows
  from 247 to 251, the least that 16 new clk_half flops allow. The link from
  the last new flop back into the chain gets a buffer, because its two flops
  hang on different leaves and it kept only 7 ps of hold at FF in R11.
* Repair works on the new logic only: every 1.0 cell, every net that the
  patch did not touch and every clock net is held.
* Incremental global routing, then detailed routing with every clock net
  that has no new sink marked fixed, so that it keeps its wires and its
  non-default spacing. Each clock net's wire is compared with 1.0 after the
  route, code by code. In R14 187 were kept exactly and 12 leaf nets took
  new sinks.
* Every 1.0 clock sink's insertion is compared with 1.0 before fill, in both
  modes at SS and FF, then fill goes back in.

Limits of the change
--------------------

The ECO's sign-off configuration (``signoff/polar_tx_eco.toml``) keeps
ports, pins, their order, the outline, the placement of every cell outside
the change and the clock tree, against the 1.0 DEF. Its exceptions are the
168 removed cells and the 48 new sinks. Its goals bound the size of the
change from the patch of 433 cells (48 registers, 385 gates) for 43
registers:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - R14
   * - cells_added
     - 650
     - the patch and up to one repair buffer for every two of its cells
     - 617
   * - cells_removed
     - 372
     - the cells of the 43 changed registers' cones in the 1.0 netlist
     - 168
   * - cells_resized, cells_moved
     - 0
     - every 1.0 cell is held
     - 0, 0
   * - nets_rerouted
     - 1,300
     - two nets for every cell that may be added
     - 1,126

The clock sink comparison allows 5 ps on a leaf without new sinks and 10 ps
on one that took some. The wiring of the clock nets is kept exactly, but
new wires beside them add coupling, which moved sinks on untouched leaves by
up to 3.2 ps in R13. The caps and skew limits are judged on the ECO layout
by the clock report, like on 1.0.

Release 1.2 ECO
===============

Release 1.2 (*polar_tx specification*, section Release 1.2) changes no
function. It sizes the SRAM clock buffers for their load, under a new
clock-path transition limit, and adds tied-off spare cells, so that a later
fix can be made in metal and via layers alone. It is built as an ECO on the
1.1 routed database, the way 1.1 was built on 1.0: the 1.0 and 1.1 sources,
patches and scripts are unchanged, and ``make`` still rebuilds both, checked
against the checksums of the handed-off layouts (``eco/release_1.0.sha256``,
``eco/release_1.1.sha256``). ``make spare-handoff`` builds 1.2 in
``build/polar_tx_spare/``. Figures below are from run R18 unless another run
is named.

Clock transition
----------------

``constraints/polar_tx_clock_transition.sdc`` limits the transition on
every clock path to 10% of the clock's period in whole ps, at most 100 ps:
90 ps on clk_tx, 100 ps on clk_half, clk_qtr, aclk and scan_clk. It is read
after each mode's own file, by the 1.2 stage, the 1.2 sign-off
configuration and the 1.2 hand-off views only, so 1.0 and 1.1 stay as they
were signed off. It names no clock and loops over the clocks that the mode
defines, because clk_tx exists only in func and scan_clk only in shift.

In 1.1 the clock tree stage gave each SRAM clock buffer the size of the
nearest leaf buffer. The phase line's BUFx4 drove its SRAM with 162.0 ps at
its output and 121.9 ps at ``wclk`` and ``rclk`` at SS, and the input store
and the amplitude line read 91.6 and 88.0 ps at theirs. The ECO tries each
SRAM clock buffer in the sizes BUFx4, BUFx6f, BUFx8, BUFx10, BUFx12f,
BUFx16f and BUFx24 (LVT, the clock tree's flavour), from its own size up, on
the 1.1 wiring at SS, and keeps the first whose output and SRAM pins are
within 60 ps. 60 ps is the slowest register clock pin of the 1.1 tree at SS,
so the SRAMs see no slower edge than the flops.

.. list-table::
   :header-rows: 1

   * - buffer
     - 1.1
     - 1.2
     - at the output, ps (SS)
     - at the SRAM pins, ps (SS)
     - moved
   * - ``u_align_u_phase_u_memory_u_macro_clock_buffer``
     - BUFx4
     - BUFx16f
     - 162.0 to 51.3
     - 121.9 to 39.6
     - 0.81 um west
   * - ``u_align_u_amp_u_memory_u_macro_clock_buffer``
     - BUFx8
     - BUFx16f
     - 88.0 to 51.3
     - 66.6 to 39.6
     - 0.54 um west
   * - ``u_in_u_store_u_macro_clock_buffer``
     - BUFx8
     - BUFx16f
     - 91.6 to 55.4
     - 71.0 to 56.8
     - 8.8 um, to (18.09, 72.09)
   * - the four capture buffers
     - BUFx8
     - BUFx8
     - about 49
     - about 37
     - no

The figures are those of the routed 1.2 layout (R19, func SS). The larger
cell does not fit where the smaller one stood, so each is legalized with
every other cell locked and moves to the nearest legal site. The store's
buffer sits among full rows and moved 8.8 um, so its SRAM pins read 56.8 ps
where the stage, sizing on the 1.1 wiring, had estimated 43.9 ps. The two
nets of each resized buffer are routed again.

The SRAM pin figures in this table are in the SRAM model's own thresholds,
20% and 80% of the swing, which is how the timer gives a pin of that
library, while the outputs and the flops' 60 ps are between 10% and 90%.
The stage compared the two as given. Read between 10% and 90%, as the clock
report does since run R39, the store's pins take 75.8 ps on 1.2 and 1.3,
over the 60 ps aim and within the 100 ps limit, and the other SRAM pins
49.3 to 52.9 ps (*polar_tx integration notes*, section Clocks). The stage
is part of the 1.2 build and stays as it is.

The SRAMs' clock pins now arrive earlier. At SS in func the phase line's pins
moved from 383.9 to 331.1 ps, the amplitude line's from 353.7 to 333.3 ps
and the store's from 358.2 to 343.0 ps. Paths into and out of those SRAMs
are timed again by the sign-off at every corner. The worst setup slack at SS
stays on the CORDIC paths, and hold at FF moved from +13.7 to +13.6 ps.
The store was the latest clk_qtr sink (376.1 ps with derate), so the clk_qtr
insertion falls to 360.1 ps.

Spare cells
-----------

The mix of a cluster follows the 1.1 netlist. Its logic cells by function,
of 20,973 placed (ties, taps, fill and macros aside):

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - in the cluster
   * - INV
     - 4,328
     - INVx1, and INVx1 in LVT
   * - FA
     - 3,854
     - two FAx1
   * - BUF
     - 2,807
     - BUFx2, and BUFx2 in LVT
   * - SDFH (scan flops)
     - 1,886
     - SDFHx1 in LVT, one or two
   * - AO32
     - 1,722
     - AO32x1
   * - OA332, AO332
     - 728, 629
     - OA332x1, AO332x1
   * - AND2, OR2
     - 717, 525
     - none: NAND2 or NOR2 with an inverter
   * - AO21, OA22, OA21
     - 619, 448, 356
     - AO21x1, OA22x2, OA21x2
   * - XOR2, XNOR2
     - 392, 212
     - XOR2x2, XNOR2x2
   * - NOR2, NAND2
     - 238, 153
     - NOR2x1, NAND2x1, and NAND2x1 in LVT
   * - MAJ
     - 170
     - MAJx2
   * - NAND3, NOR3
     - 0, 0
     - NAND3x1, NOR3x1, for three-input terms

Each function comes in the size that the netlist uses most for it. The full
adder is the most used complex cell, 18% of the logic and most of the
modulator's carry-save loops, so a cluster holds two. Gates are RVT, the
flavour of 75% of the logic cells, with an LVT inverter, NAND2 and buffer
for fixes on fast paths. The flop is the LVT SDFHx1 of the chains. No cell
is one that the flow bars. A cluster is 20 gates, a flop and three TIELO
cells (its 63 inputs over three tie nets).

Clusters are placed by ``flow/spare_plan.py`` from the placed 1.1 logic and
the free stretches of the rows. Free means not taken by a 1.1 cell, fill
and decap aside, and clear of every clock wire on M2, every macro halo and
the 6 um strip in front of each macro's pins. The channels between the
capture memories are open, on the sites that fill and decap held (D1).

* The fewest centres that leave no logic cell more than 12 um from one are
  spread so that this distance is least: 25, at 11.84 um.
* Each cluster is packed into the free sites nearest its centre, flops and
  ties first, then the gates from the widest, and legalized in place with
  every 1.1 cell locked.
* The rule is a whole cluster within 15 um of every logic cell, measured
  from the cell's centre to the centre of the cluster's farthest cell. While
  a cell misses it, a cluster centred on the farthest one is added and
  packed first. Two were added, one in the top-left corner beside the first
  capture memory and one at the bottom of the clk_tx region.
* Each cluster takes the clock domain of most of the logic cells nearest to
  it. A register has the domain of its clock pin, and other cells that of
  the nearest register through nets of 40 pins or fewer.
* Each cluster has one spare flop. A domain with fewer than four clusters
  shares the missing flops out, first to its clusters with the most room
  for a flop: the clk_tx and aclk clusters carry two each.

.. list-table::
   :header-rows: 1

   * - domain
     - logic cells
     - clusters
     - logic cells per cluster
     - spare flops
   * - clk_qtr
     - 9,684
     - 9
     - 1,076
     - 9
   * - clk_half
     - 8,784
     - 14
     - 627
     - 14
   * - aclk
     - 1,331
     - 2
     - 666
     - 4
   * - clk_tx
     - 983
     - 2
     - 492
     - 4
   * - all
     - 20,973
     - 27
     - 777
     - 31

The spares are 540 gates and 31 flops, 2.7% of the placed logic cells, and
81 ties. The plan asked for about 2%. The 15 um rule sets the number of
clusters, 27, and the mix sets their size. Clusters follow the logic within
each domain's region, the densest domain (clk_qtr) holding about 1.4 times
the block's mean of logic cells per cluster and the sparsest about 0.6.

Every logic cell with room for the scan flop within 15 um has a whole
cluster within 14.94 um. Four cells do not: ``rebuffer1166``,
``hold3862``, ``rebuffer89`` and ``hold4118`` sit in the top row beside the
halo of the first capture memory, among the full rows of the aclk register
file. The nearest stretch wide enough for an SDFHx1 (1.35 um) is 15.1 to
15.9 um from them, so no whole cluster can be within 15 um without moving a
1.1 cell. Their nearest cluster is at 15.08 to 15.40 um. The spare-cell
report lists them and holds them to 16 um.

Each input of a spare gate, and the D, SI and SE pins of a spare flop, is
tied to one of its cluster's three ties. The inputs of each cell go to the
ties in turn, so that no tie net runs from one input of a cell to the next.
In R17, where a cluster had two ties, the router joined the A and B pins of
two full adders through their own M2 pin shapes, and neither stub could be
cut alone. Every output is left open.

A spare flop hangs on the nearest leaf of its domain, below the root or
datapath gate of its clock or on the ungated aclk tree, never behind the
enable gate of the register file or the capture memories, whose pulses only
those registers may take. A leaf whose latest 1.1 sink is within 5 ps of the
cap is passed over, and each leaf takes one spare flop. The flops are on no
scan chain.

The stage
---------

``flow/spare_eco.tcl`` (settings ``flow/polar_tx_spare.cfg.tcl``) starts from
a copy of the 1.1 ``final.odb``. In order:

* The transition limit is read in both modes, the 1.1 wiring extracted, and
  every clock net's wiring recorded.
* The SRAM clock buffers are sized, fill is taken out, and the resized
  buffers are legalized.
* Rows under clock M2, the halos and the pin strips are closed. The clock
  domain of every logic cell is found, and the free stretches written.
* The plan places and packs the clusters, and the stage creates the cells in
  place and legalizes them with every other cell locked.
* Ties, the spare flops' leaves, supplies.
* Incremental global routing. The resized buffers' nets are routed again
  from nothing, and each leaf with a spare flop keeps its wire while the
  router adds the branch. Every other clock net is marked fixed for
  detailed routing and compared with 1.1 after it, code by code: 162 kept.
* Every 1.1 clock sink is compared with 1.1 before fill, in both modes at SS
  and FF: within 5 ps on leaves without a spare flop (1.6 ps at most) and
  10 ps on leaves with one (6.5 ps). The SRAM pins of the resized buffers
  are listed with their change. Fill goes back in.

Limits of the change
--------------------

The sign-off configuration (``signoff/polar_tx_spare.toml``) includes the
locked limits of 1.0 and the transition file in both modes. Its [frozen]
table keeps ports, pins, their order, the outline, the placement of every
1.1 cell, the clock tree and the logic, against the 1.1 DEF, with the spares
(``spare_c*``, their ties and the flops' clock pins) and the three resized
buffers listed under except. The sign-off's structure, equivalence and RTL
comparison accept the spares as they are and asked for no listing in R17
and R18: a spare flop is a register with no reader, and a spare gate a cell
with an open output.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - R18
   * - cells_added
     - 700
     - 27 clusters of 20 gates and three ties and 31 flops, 652, with room for
       two clusters more
     - 652
   * - cells_removed
     - 0
     - nothing is taken out
     - 0
   * - cells_resized, cells_moved
     - 3, 3
     - the three SRAM clock buffers over the target
     - 3, 3
   * - nets_rerouted
     - 300
     - the ECO's own 118 nets (81 tie nets, 31 leaves, 6 buffer nets) and up to
       one and a half times as many neighbours moved by the router
     - 225

Metal-only changes on 1.2
=========================

From 1.2 on a small fix is made in metal and via layers alone, on the spare
cells. This is the procedure. Its first draft was reviewed before the 1.2
stage was written, and the findings P1 to P11 (*polar_tx design review*,
section Review of the metal-only procedure) are folded in.

The fix starts from the handed-off 1.2 layout, checked against its
checksums, in a build folder of its own, with the fix's RTL patch on top of
the 1.1 patches, its own sign-off configuration and its own spare map. A
second fix starts from the first one's layout and spare map.

Choosing spares
---------------

1. Synthesize the fixed RTL and compare it with the 1.2 netlist by an
   equivalence run, as for 1.1. Build the smallest patch, the fewest nets
   whose new function makes the two equivalent, and leave the old gates in
   place, not a copy of whole cones (P2).
2. A fix's reference netlist (files.synth) comes from synthesis of its
   patched RTL, never from its layout: the changed registers' cones,
   listed by comparing the synthesis with the last release's and
   committed, go into the last synthesized reference, and the project's
   own equivalence job proves the result equal to the patched RTL. The
   release 1.3 section shows how.
3. Map each new gate onto a spare of its function in the nearest cluster
   with one free. Other functions are built from the mix: AND2 as NAND2 and
   INV, OR2 as NOR2 and INV, a 2:1 mux as AO32 with A3 joined to A2 (an AO22)
   and an inverter on the select. An input that the function does not use is
   joined to a used input of the same term, never left on its tie (P3).
4. Flavour and drive are judged by timing, not chosen ahead (P9). Route,
   extract and time the fix at SS and FF with RVT spares. A spare 15 um away
   adds a stage and about 30 um of wire, some 40 to 80 ps at SS. Where
   setup fails, take the cluster's LVT inverter, NAND2 or buffer. If it still
   fails, the fix needs the base layers.
5. A new register takes a spare flop of its own clock domain from the spare
   map, which gives each flop's leaf, its gate and its insertion at SS and FF
   (P4). Its clock stays on that leaf, whose load 1.2 already carries. It is
   clocked below the root or datapath gate of its domain; a register that
   must follow the register-file or capture gate needs the base layers.
   Check the pairs between ratios on the new paths against the 80 ps cap.
6. The flop joins the scan chain of its domain at the chain's end, ahead of
   the scan_out buffer, so that no other position moves (P5). Its SI and SE
   stubs are cut and wired to the chain's last QN and to scan_en. The chain
   grows by one flop and one inversion: the chain description, the scan
   shift simulation and the top's patterns are renewed, and hold on the new
   link is checked at FF, with a spare buffer in the link where needed.
7. The spares used are recorded in the fix's spare map.

Which layers change
-------------------

Signals are routed on M2 to M7, and M8 and M9 belong to the transceiver top.
A fix changes wires and vias on V1 and M2 to M7 only: cutting the stubs,
wiring the spares' pins and rewiring the changed nets. M1, which is inside
the cells, V7 and above, and every base layer stay as they are. No cell is
added, removed, resized or moved, fill and decap included. A fix therefore
runs none of fill removal, legalization, repair, buffering or diode
insertion (P7). An antenna fault is fixed by a jump to a higher layer near
the gate.

The route holds every clock net's wiring (P6). As in the 1.1 and 1.2
stages, every clock net is marked fixed for the incremental route, compared
code by code with 1.2 afterwards, and every sink's insertion is compared
with 1.2 at SS and FF in both modes before the fix is accepted.

A fix's route must also keep the clock nets' non-default spacing beside its
own wires. The router cannot always do so: the clock wires are fixed and
the pins of a spare can sit inside a clock wire's wider spacing, so the
router reports the places where it kept only the kit's spacing and goes on.
Where it does, each place is listed with its clock net, its neighbour, their
parallel run and the coupling capacitance between them from an extraction
with coupling at SS, and the clock sinks' insertion is compared as above
(``make metal-clock-spacing``; record R25 for 1.3).

Holding the base
----------------

The fix's sign-off configuration includes the locked limits of 1.0 and the
1.2 transition file, and has

.. code-block:: toml

   [frozen]
   start = "build/polar_tx_spare/final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline",
           "placement", "clock_tree"]
   layers = ["M1", "V7", "M8", "V8", "M9"]

with the goals cells_added, cells_removed, cells_resized and cells_moved at
0 and nets_rerouted bounded by the fix's own nets and their neighbours (P1:
``layers`` names the layers that must not change). base_layers holds the
cells and the fill in their places, and ``layers`` the metal that the fix
may not touch. The spare-cell report's rule of a whole cluster within
15 um holds for 1.2 only, since a fix uses spares by design. On a fix the
report must list the free spares by function and the clusters used, and
fail only on a used input left on its stub or an unused input left open
(P8); the report has no such mode yet, and the first fix adds it. The mask
order names the changed layers, and the top takes a new GDS, netlist, SPEF,
timing views and spare map. The [frozen] table above passes the sign-off's
validation of its keys; it has not been run, since no fix exists yet and
the check refuses a start equal to the final layout.

When the spares are not enough
------------------------------

A fix needs the base layers when it needs more cells of a function than the
clusters within about 30 um hold, a resize, a new clock buffer or gate, a
flop under another gate than the spares', a change to a macro, port or pin,
or a hold repair across a bus: the 64 inputs of a capture memory would need
over a hundred delay stages, against a few dozen within reach (P11). Such a
fix is a new base release, built as an ECO on the last routed database with
new cells, the way 1.1 and 1.2 were, on a full mask set.

Release 1.3 fix in metal
========================

Release 1.3 (*polar_tx specification*, section Release 1.3) adds SYNC_HOLD
and saturating starts and clears, and is the first fix made by the
procedure above. It changes V1 to V6 and M2 to M7 of the 1.2 layout and
nothing else. ``make metal-handoff`` builds it in ``build/polar_tx_metal/``
from the 1.2 database, checked against the hand-off checksums
(``eco/release_1.2.sha256``). The RTL, model and testbench patches are in
``eco/metal/``, on top of the 1.1 patches, and the 1.0 to 1.2 sources,
patches and stages are unchanged. Figures below are from run R21 unless
another run is named.

The patch
---------

The synthesized 1.2 netlist was read cone by cone around the register file,
and the patch written by hand as a table of connections
(``eco/metal/netlist_patch.tsv``), since no tool computes a functional
patch. It needs two registers and eleven gates.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - reused 1.2 nets
   * - SYNC_HOLD, next state: the CTRL write decode of TX_EN with WDATA[1],
       cleared by the bus reset
     - ``spare_c03_flop1``, ``spare_c03_inv`` (its true output),
       ``spare_c03_ao32``
     - ``_21314_`` (CTRL write or bus reset) and its complement ``_21315_``,
       ``net1836`` (WDATA[1] past its hold buffers), ``net445`` (not in bus
       reset)
   * - start condition, 1.0 form: the complement that feeds the held set,
       the request toggle and the in-flight flag, ORed with SYNC_HOLD
     - ``spare_c03_ao21`` (A1 and A2 joined)
     - ``_05383_`` redriven; the old OR3 keeps its place on a new net
   * - start condition, 1.1 form: the true form that feeds the held offset
       and the pending flag, ANDed with the hold's complement
     - ``spare_c03_oa21`` (A1 and A2 joined)
     - ``eco11__05450_`` redriven; the old AND3 keeps its place
   * - stale mark: set by a link clear, kept until a transfer starts
     - ``spare_c03_flop2``, ``spare_c03_nor2``, ``spare_c03_oa22`` (an OR2)
     - ``_02625_`` (link clear), ``_05385_`` (the new start condition)
   * - saturating toggles: the value sent, as NAND of the held copy and the
       stale mark's complement, takes the place of the toggle's complement in
       the event term of each toggle's AO33
     - ``spare_c03_nand2``, ``spare_c03_nand3`` (B and C joined),
       ``spare_c21_nand2``
     - the held copies' true outputs ``_21309_``, ``_21248_``, ``_21251_``;
       pin B3 of ``_36712_``, ``_36638_``, ``_36642_`` moved
   * - read data: ID bit 0 on the ID decode, CTRL bit 1 on the CTRL decode,
       each ORed into its bit's register select
     - ``spare_c21_ao21``, ``spare_c21_ao32``
     - ``_02662_`` (ID decode), ``eco11__02716_`` (CTRL decode);
       ``eco11__02750_`` and ``eco11__02765_`` redriven
   * - aclk chain end: ``s_axi_rdata[23]``, then SYNC_HOLD, then the stale
       mark, then the scan_out buffer
     - the two flops' SI and SE
     - ``_00028_``, ``net38`` (scan enable); ``load_slew1944`` moved to the
       stale mark's QN

The start condition was folded twice by synthesis (H6): the 1.0 netlist
computes its complement once for the held set and the flags, and the 1.1
ECO added a true form for the offset and the pending flag. Both take the
hold, and sign-off's equivalence of the fixed layout with the reference
netlist below shows that no third copy exists. Every input of a used spare is wired, so no used
spare keeps a tie. All spares are RVT but the flops, and none needed LVT.
The plan's figure was one register; the second is the stale mark that the
saturating toggles need, because the held copies have no reset.

The stage
---------

``flow/metal_fix.tcl`` reads the 1.2 database, records every net's wire
code by code and every cell's master, place and orientation, and applies
the table. A net that loses a pin or changes its driver loses its wire, a
net that only gains pins keeps it. Every other net is marked fixed for the
incremental route, which runs on M2 to M7 alone. The stage then fails on
any router or antenna marker, any cell change, any change to a net outside
the patch and any M1 wire on a net of the patch, and writes the layout's
netlist (``8_metal_route.v``), which no check takes as its reference. There is no
fill step, since no cell moves: the routed database is the final one once
every clock sink has been compared with 1.2 (``flow/metal_clock_compare.tcl``,
tolerance 1 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - R21
   * - spares used
     - 13: cluster 3 (two flops, INV, AO32, AO21, OA21, NOR2, OA22, NAND2,
       NAND3) and cluster 21 (NAND2, AO21, AO32)
   * - nets of the patch
     - 39: 13 new, 14 routed again from nothing (4 redriven, 4 that lost a
       pin, 6 tie nets), 12 with branches added
   * - nets held, nets moved outside the patch
     - 25,602, 0
   * - router markers, antenna faults, M1 wire
     - 0, 0, 0
   * - clock sinks against 1.2, largest change
     - 1,927 sinks, none lost or new; 0.50 ps at SS, 0.30 ps at FF
   * - run time of the stage
     - 1.5 min on 8 threads

Reference netlist
-----------------

Sign-off proves the fixed layout equal to a reference netlist (files.synth),
and that reference is made without the layout, from the 1.3 RTL (1.3.1,
*polar_tx design review*, J2 and J3). Up to 1.3 the reference was the
netlist that the fix stage wrote from the fixed database, so the check
compared the layout with itself, and a wrong connection in the patch table
could only be caught by the RTL comparison.

``make metal-reference`` builds it in three steps:

1. The 1.3 RTL is synthesized with the build choices of the 1.1 synthesis
   (``build/polar_tx_metal/synth/``). Synthesis names a register after its
   flop kind too, so the three toggles that gain an enable in 1.3 come out
   as ``$_DFFE_PP_``; they take their 1.1 names back.
2. ``make metal-changes`` compares the 1.1 and 1.3 syntheses with the two
   new registers cut out and lists the 74 registers whose next state
   changed: the 66 held settings, the three toggles and their held copies,
   RDATA[1:0], the in-flight and pending flags and the request toggle. That
   run is complete, nothing truncated or undecided, and gave the same list
   three times (record R25). The list is committed as
   ``eco/metal/changes_1.3.txt``.
3. ``flow/eco_patch.py`` copies those registers' new cones and the two new
   registers (``u_regs.sync_hold``, ``u_regs.held_stale``) into the 1.1
   patched netlist, reusing every net whose cone is built alike, with the
   prefix ``eco13_`` for new cells and nets. It stops on any new name that
   the netlist already holds::

       eco patch: 74 endpoints changed, 2 new registers, 129 new cells, 186 nets reused

The result is ``build/polar_tx_metal/1_reference.v``. This is the 1.1
machinery, and it never reads the metal patch table, so a wrong connection
in the table cannot appear in both. ``make metal-equivalence`` proves the
reference equal to the 1.3 RTL, with the stages of the 1.0, 1.1 and 1.3
syntheses as hints, and its twin, the reference with inputs A1 and B2 of
the new cell ``eco13__22208_`` (RDATA[1]'s read-back) swapped, must be found
different. Sign-off's equivalence check then proves the 1.3 layout equal
to the reference register by register, the spare flops under their own
names, with scan_en held as [[inserted]] says and scan_mode free. Two inputs
of the AO21 in cluster 21 swapped in the patch table made that check fail
(probe in record R25).

Touched paths
-------------

``scripts/metal_paths.tcl`` reads the worst slack of each group of paths
that the fix touches, on 1.2 and on 1.3, in the flow's own timing with
extracted parasitics (func at SS and FF, shift at FF). On 1.2, where the
spare flops' pins are tied, the SYNC_HOLD group stands for the TX_EN
register, which shares its decode.

.. list-table::
   :header-rows: 1

   * - paths
     - setup SS, 1.2
     - setup SS, 1.3
     - hold FF, 1.2
     - hold FF, 1.3
   * - AXI read into RDATA[0] (ID bit 0)
     - +355.1 ps
     - +288.0 ps
     - +46.9 ps
     - +46.9 ps
   * - AXI read into RDATA[1] (CTRL bit 1)
     - +353.6 ps
     - +270.6 ps
     - +48.0 ps
     - +48.1 ps
   * - AXI write into SYNC_HOLD (1.2: into TX_EN)
     - +488.3 ps
     - +481.8 ps
     - +45.2 ps
     - +47.4 ps
   * - start condition into the flags
     - +366.5 ps
     - +366.6 ps
     - +33.0 ps
     - +33.1 ps
   * - start condition into the held set (66 registers)
     - +845.1 ps
     - +739.4 ps
     - +25.7 ps
     - +25.7 ps
   * - event toggles
     - +468.1 ps
     - +468.3 ps
     - +35.0 ps
     - +38.8 ps
   * - aclk chain end, new links (shift at FF for hold)
     - none
     - +1,642.5 ps
     - none
     - +10.7 ps

The read paths lose 67 and 83 ps to the spare stage and its wire, and keep
over 270 ps. The new chain links hold by 10.7 ps at FF, the least of the
block, after the 8 ps hold uncertainty.

Limits of the change
--------------------

The bound on nets rerouted was derived from the patch table before the
first whole sign-off run (G1): every net that the table names or leaves,
39 in all, and no neighbour, since every other net is held and the stage
fails if one moves. R21 met it exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - R21
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - a fix in metal changes no cell
     - 0
   * - nets_rerouted
     - 39
     - 13 new nets, 4 redriven, 4 that lose a pin (three toggle complements
       and the chain net), 12 that gain pins and 6 tie nets
     - 39

The [frozen] check files every new V1 via under M1 (H1). The nets that
take one, 36 of the 39, are listed under except with that reason. Three
nets of the patch (``_21315_``, ``eco11__02716_``, ``net38``) gain branches
without a new V1 via, and stay off the list, since a name that matches no
change fails. The GDS comparison merges each layer, so a via inside a pin
is no M1 change: it finds V1 to V6 and M2 to M7 changed, twelve masks, and
M1 and every base layer unchanged.

Release 2.0 in the 4:3 slot
===========================

Release 2.0 (level ``polar_tx_compact``) is the 1.3 RTL laid out again from
synthesis in the next transceiver's slot of at most 11,900 um2. It runs the
1.0 flow with settings of its own, ``flow/polar_tx_compact.cfg.tcl``, which
every stage reads over ``flow/polar_tx.cfg.tcl`` when ``FLOW_SETTINGS``
names it. Its floorplan, pins and power grid are scripts of its own
(``flow/compact_floorplan.tcl``, ``compact_pins.tcl``, ``compact_pdn.tcl``),
and the spare clusters come in through ``flow/compact_spares.tcl`` at the
end of the placement stage. The build is in ``build/polar_tx_compact``, and
``make compact-handoff`` makes its views. Unless a figure names another
run, the figures here come from run R31 (*polar_tx runs*).

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - script
   * - synthesis of the 1.3 RTL
     - ``compact-synth``
     - tool layer (``tools/``)
   * - floorplan, pins, power grid, scan swap
     - ``compact-floorplan``
     - ``flow/compact_floorplan.tcl``
   * - global placement, scan stitching
     - ``compact-global-place``
     - ``flow/global_place.tcl``
   * - repair, detailed placement, spare clusters
     - ``compact-place``
     - ``flow/place.tcl``, ``flow/compact_spares.tcl``
   * - clock tree, balancing, repair
     - ``compact-cts``
     - ``flow/cts.tcl``
   * - routing, repair, ECO, GDS and views
     - ``compact-route``, ``compact-handoff``
     - ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/finish.tcl``

The 1.x stage scripts changed only through settings whose default is the
1.x behaviour, and 1.0 to 1.3 still rebuild to their checksums (run R32, and
the rebuilds of run R31 after each settings commit):

.. list-table::
   :header-rows: 1

   * - setting
     - read by
     - 1.x
     - 2.0
   * - ``FLOW_SETTINGS``, a settings file read over 1.x's
     - ``flow/setup.tcl``, ``flow/finish.tcl``
     - none
     - ``flow/polar_tx_compact.cfg.tcl``
   * - ``spare_script``, run after detailed placement
     - ``flow/place.tcl``
     - none
     - ``flow/compact_spares.tcl``
   * - ``mode_extra_constraints``, read after each mode's own
     - ``flow/scenes.tcl``
     - none
     - the clock-path transition limit of 1.2
   * - ``macro_clock_buffers``, a macro clock buffer's size by master
     - ``flow/cts.tcl``
     - a copy of the nearest leaf buffer
     - BUFx16f on the register files, BUFx8 on the capture RAMs
   * - ``macro_feed_gate``, the size of a clock gate that drives macro
       buffers itself
     - ``flow/cts.tcl``
     - none
     - ICGx8DC
   * - ``model_timer_guard``
     - ``flow/finish.tcl``
     - 5 ps
     - 8 ps
   * - ``place_density``
     - ``flow/global_place.tcl``
     - 0.64
     - 0.72

Release 2.0 outline
-------------------

The outline is sized on the placeable area, the core less the macros with
their halos and the soft-blocked pin channels, because only that area takes
the logic. 1.0's margins (4.32 um top and bottom, 6.48 um at the sides)
held 17% of its die and nothing but pins, so they give way. The first
synthesis of the 1.3 RTL gave the figures below.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - how
   * - standard cells
     - 17,458
     - synthesized netlist
   * - cell area with scan twins
     - 2,628.2 um2
     - flops counted as SDFH
   * - macro area
     - 3,604.8 um2
     - as in 1.0
   * - core
     - 118.422 x 90.720 um (10,743.2 um2)
     - 2,193 sites and 42 steps of 2.16 um; both edges on the 0.108 um grid
       that the sites and the M1 and M3 tracks share
   * - margins
     - 2.70 um at the sides, 1.08 um top and bottom
     - four rows top and bottom; 25 steps of 0.108 um at the sides, the
       nearest to 4:3
   * - die
     - 123.822 x 92.880 um, 11,500.6 um2
     - 1.3331:1, 0.02% from 4:3, 399 um2 under the slot
   * - starting utilization
     - 58.02%
     - (2,628.2 + 3,604.8) / 10,743.2
   * - placeable area
     - 5,113.1 um2
     - rows outside the soft blockages, as the floorplan check counts it
   * - placeable fill
     - 51.4% at the floorplan, 58.2% on the final layout
     - 2,628.2 um2, then 2,976.9 um2 with spares, tree and hold buffers

The core height keeps 1.0's step of 2.16 um, where the rows and the M4
tracks of the macro pins meet. The plan's example, a core of 118.422 x
90.720 um in a die of 123.84 x 92.88 um, had side margins of 2.709 um, off
the 0.108 um grid; 2.70 um keeps the core's west edge on it, for a die 18 nm
narrower. The plan expected about 4,600 um2 of placeable area and a fill of
66% with 1.0's soft blockage over each whole capture channel. Here the
capture row spans the core, its channels are wider, and only a 6 um strip in
front of each pin face is soft-blocked, as for the other macros, which gives
5,113 um2 and 58% once placed.

The outline figures are requirements of the specification (*polar_tx
specification*, section Release 2.0), the settings give them, and the
floorplan check holds them (``make compact-check-floorplan`` and
``compact-check-placed``).

Release 2.0 floorplan
---------------------

1.0's arrangement does not fit the north edge: its capture row with channels
(105 um) and the AXI band (41.5 um) need about 150 um there, against 118 um.
The macros were placed again from the data flow, and two arrangements were
tried at global route (run R30): the capture row along the north edge and
along the south edge. The north arrangement was chosen, with shorter AXI and
capture nets, less congestion and more slack.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - pins face
   * - capture memories (4 x fakeram_256x64)
     - a row flush with the north edge from the west to the east edge of the
       core, in two facing pairs with 25.70 um channels (y 49.776 um)
     - the channel of their pair
   * - input store (fakeregfile_64x64)
     - the south-west corner (x 2.70, y 1.104 um)
     - east
   * - delay lines (2 x fakeregfile_128x64)
     - side by side in the east, midway below the capture row, with 1.0's
       19.008 um channel, the second a channel short of the east edge
     - west, toward the CORDIC

A row that spans the core leaves no strip narrower than a row piece at
either end, and the channels take what the four memories leave. Any two
halos that face each other across a gap either touch or leave at least a
14 um row piece, and so do a halo and the core's edge; the floorplan script
stops on a narrower gap, and the floorplan check has a rule for it with a
failing case (``make compact-check-floorplan-fails``). The delay lines'
halos are 15.02 um apart. Soft blockages 6 um deep stand in front of every
pin face.

The pins keep their 1.x sides. Every ``pa_*`` and ``dco_*`` pin stands at
its 1.0 distance from the south-east corner, placed one by one from a table
in the settings, so the abutting serializer's pins line up as before; the
floorplan check compares each with the 1.0 layout's DEF. The front-end band
lies on the west edge between the input store and the capture row's halo,
with five M4 tracks a pin (0.24 um), since 16.7 um is all there is. The AXI
band starts at the core's west edge on the north edge, above the west
capture memory and its channel, and its nets cross the memory on M5 and up.
Clock, reset and test are on the south edge, with ``clk_tx`` under
u_clkrst.

Release 2.0 clock roots
-----------------------

The three trees start in u_clkrst, so it stands just north of the ``clk_tx``
pin. The pin's place is the centroid of the placeable area (x 61.44 um),
which the floorplan can derive before any cell is placed. Its cells, and the
test-clock muxes and buffers between ``clk_tx`` and ``scan_clk`` and the root
gates, are kept in a box of 6.53 x 3.24 um there, twice their area, through
an inclusive region. Placed freely, the root gate went 46 um east of the pin,
and the shift-mode clk_tx insertion came to 358.6 ps against the cap of
350 ps (run R31, first pass). On the final layout the trees' sinks have
their centre of gravity at (69.7, 36.1) um, 8 um east of the box and 34 um
north of it.

The macros' clock buffers take the sizes that release 1.2 found for their
load (BUFx16f on the register files, BUFx8 on the capture RAMs), where a
copy of the nearest leaf buffer left the delay lines' clock pins at 122 ps
against the 100 ps limit. The capture gate drives the four capture buffers
along the whole north edge itself, which at its own size (ICGx2) left their
inputs at 122 ps; it is set to ICGx8DC and held there against repair.

Release 2.0 power grid
----------------------

The grid keeps 1.0's layer plan: M1 and M2 rails, an M5 and M6 mesh at
5.4 um, M4 and M5 over the macros, and M7 straps as the supply pins. The M7
strap pitch is the one nearest 10.8 um that fits a whole number of pairs
across the core: 11 pairs at 10.752 um. The sign-off drop is 0.75% per rail
against the block's share of 1.5% (1.09% in 1.x).

Release 2.0 spares and scan
---------------------------

The spare clusters are placed after detailed placement and before the tree,
by 1.2's rules and with 1.2's mix and planner (``flow/spare_plan.py``). The
stage finds every logic cell's domain, plans the clusters over the free
sites so that every logic cell and every point of the rows 1 um apart lies
within 14.4 um of a complete cluster, places and ties them, hangs each
spare flop on the clock net of its domain below the gates that 1.2 allows,
and legalizes only the new cells. The spares are then fixed in place, since
the tree stage's legalizer moved some into the pin strips. The rows of the
pin strips are what take the share to 3.0% of the logic cells: hold and
macro clock buffers land there later, up to 20 um from a cluster planned on
the logic alone.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
   * - clusters, spares and ties
     - 26 clusters, 550 spares (520 gates, 30 flops) and 78 ties
   * - share of the logic cells
     - 3.0% of 18,507 (about 2% asked, 2.7% in 1.2)
   * - spare flops by domain
     - clk_tx 4, clk_half 12, clk_qtr 9, aclk 5
   * - worst distance to a complete cluster, final layout
     - 14.56 um (limit 15 um)

The tree builds the spare flops in as ordinary sinks. The spare report runs
on 2.0 without a start layout, since there is no earlier clock wiring to
keep clear of, and its twin takes out the cluster nearest the middle.

The eight chains are stitched by location, one domain each, as in 1.0: aclk
232 flops, clk_half 251, 251, 251 and 250, clk_qtr 234 and 233, clk_tx 186.
The spare flops stay off the chains.

Release 2.1 in the 2.0 slot
===========================

Release 2.1 (level ``polar_tx_low_power``) is the 1.3 RTL with the patch
``eco/low_power/rtl.patch``, laid out from synthesis in 2.0's outline with
2.0's stage scripts. Its settings, ``flow/polar_tx_low_power.cfg.tcl``, read
2.0's first and then set what differs. The build is in
``build/polar_tx_low_power``, ``make lp-handoff`` makes its views, and the
targets are those of 2.0 with the prefix ``lp-``. Unless a figure names
another run, the figures here come from run R36 (*polar_tx runs*), and the
layouts that led to it are in record R35.

The patch
---------

The patch changes the delay-line wrappers and lines, the input store's
wrapper, and one gate enable in u_clkrst (*polar_tx specification*, section
Release 2.1). Each delay line keeps its 2.0 registers for the read sample,
bypass and valid pipeline, and adds a word and lane pointer for writing and
reading, a history of two (amplitude) or three (phase) samples, and a lane
register in front of the multiplexer. The read pointer is the write pointer
less the delay, divided into words and lanes by the constant lane count
(three or four). Each memory wrapper puts a ``clock_gate`` in front of
``wclk`` and ``rclk`` with the port's enable and ``scan_en`` on its test pin.
The clk_tx root gate in u_clkrst is held open while ``tx_rst_n`` is low,
because its enable flop powers up unknown (record R35).

Synthesis gives 17,919 cells and 1,982 registers (2.0: 17,458 and 1,888).
The packed write data are 115 bits wide (51 and 64) against 33, and their
paths into the macros take hold buffers: 1,940 on the final layout against
2.0's 1,538.

Outline and pins
----------------

Die, core, rows, macro places, halos, blockages and the grid come from 2.0's
floorplan and grid scripts with 2.0's settings, so they are 2.0's. The pins
do not: 2.0 places its bands by query, and with 2.1's netlist 164 of the 232
signal pins moved inside their bands. 2.1 therefore places every signal pin
from a table of 2.0's final DEF (``flow/polar_tx_compact_pins.tsv``, written
by ``scripts/pin_table.py``), with its layer, centre and size. The floorplan
check compares 2.1's floorplan with 2.0's: the outline and rows, every
macro's place and orientation, every signal pin's shapes and every supply
pin's shapes (rules ``reference_*``), and ``make lp-check-floorplan-fails``
moves ``fe_valid`` by one slot (0.096 um) and must fail. The starting
utilization is 58.70% and the placeable fill 52.84% at the floorplan
(restated in the specification as 58.7% within a point and 52.8% within two
points, from the first synthesis), and the fill is 56.71% once placed.

Register-file clock gates
-------------------------

2.0's tree stage takes every SRAM clock pin off its net before the tree and
hangs a sized buffer above the nearest leaf after it. With a gate in front
of the pin that net has no leaf below it. Under the setting
``macro_clock_gates`` (a gate size for each macro master, none for 1.x and
2.0) the stage takes the gate's ``CLK`` off instead, when the gate drives a
single clock pin of a named master. After the tree it feeds each gate from
the net above the nearest leaf buffer of its clock, places it at its pin for
the legalizer, gives it the named size, and holds the gate and its output
net with dont_touch and the gate FIRM. The stage log names the six gates and
their feeds. The capture memories keep 2.0's handling.

The size came from ``make lp-gate-sizes``, which swaps each gate through
every ICG size on the routed layout and reads the transition at its pin at
SS. ICGx4 was the smallest within the 60 ps aim (57.3 ps at worst on layout
B), and ICGx5 was taken to keep some 10 ps of the aim for a layout that
moves. On the final layout the six pins see 45.2 to 46.5 ps at SS, and
their clocks rise 310.7 to 314.1 ps after ``clk_tx`` (func, SS, with the
late derate). These transitions are in the SRAM model's thresholds, 20% and
80% of the swing. Scaled to 10% and 90%, as the report does since run R39,
the six pins read 60.2 to 62.0 ps with ICGx5 and up to 73.6 ps with ICGx4, and
ICGx5p33DC is the smallest size within 60 ps at every pin (54.6 to 56.4 ps).
The layout keeps ICGx5, 2.0 ps over the aim at worst and within the 100 ps
limit.

.. list-table::
   :header-rows: 1

   * - setting
     - read by
     - 1.x and 2.0
     - 2.1
   * - ``macro_clock_gates``, a gate size by macro master
     - ``flow/cts.tcl``
     - none
     - ICGx5 on both register files
   * - ``pin_table``, every signal pin from a table
     - ``flow/compact_pins.tcl``
     - none
     - 2.0's pins
   * - ``spare_plan_min_flops``, spare flops a domain for the plan
     - ``flow/compact_spares.tcl``
     - the rule's 4
     - 6
   * - ``tie_stub_repair``, spare inputs reached through another input's
       pin mended after routing
     - ``flow/eco.tcl``, ``flow/tie_stubs.tcl``
     - off
     - on

Each setting's default keeps the 1.x and 2.0 stages as they were, and
``make signoff`` rebuilds 1.0 to 2.0 to their checksums before 2.1.

Spares and ties
---------------

With the pins at their 2.0 places, one of the three clusters that the
spare plan counts to aclk by its row points lies among clk_qtr cells, and
the stage, which takes a cluster's domain from its nearest logic cells,
gave aclk three flops. The plan therefore asks for six a domain, and the
rule stays four: 26 clusters, 554 spares and 79 ties (2.9% of 19,080 logic
cells), with aclk 6, clk_tx 6, clk_half 11 and clk_qtr 11 flops, and every
judged logic cell within 14.13 um of a complete cluster on the final
layout. After routing, the ECO stage looks for spare inputs that the router
reached through another spare input's pin on the same tie, which a metal
fix could not cut apart, and moves the carrying input to its cluster's
nearest other tie. On the final layout it found none.

Release 3.0 in the 3:2 slot
===========================

Release 3.0 (level ``polar_tx_small``) is the 2.1 RTL with the patch
``eco/small/rtl.patch``, laid out from synthesis in a 3:2 slot of at most
10,500 um2 with 2.1's flow choices. Its settings,
``flow/polar_tx_small.cfg.tcl``, read 2.1's (which read 2.0's) and then set
what differs. The macros that synthesis and every stage read are named in
``flow/polar_tx_small_macros.tcl``. The build is in ``build/polar_tx_small``,
``make small-handoff`` makes its views, and the targets carry the prefix
``small-``. Unless a figure names another run, the figures here come from
run R43 (*polar_tx runs*), on the layout that R44 rebuilt byte for byte.

The patch
---------

The patch changes the two memory wrappers only. ``mem_capture`` drives a
fakeram7_256x34 with ``{1'b0, write_data}`` and takes ``rd_out[32:0]``, so
bit 33 is written 0 and read by nobody. ``mem_delay_line`` drives a
fakeregfile_64x64 with bits 5 to 0 of its 7-bit word addresses. The rings
are 43 and 32 words long, so bit 6 is always 0, and synthesis drops its two
address flops: 17,940 cells and 1,980 registers against 2.1's 17,926 and
1,982. The project's model of fakeram7_256x34
(``rtl/macro_models/fakeram7_256x34.v``) replaces the stored word on a
write and updates its read data only on a read, as the model of
fakeram_256x64 does. The kit's own Verilog model ORs the written data into
the word, so it is never simulated.

The SRAM derate in the constraints names its masters by the patterns
``*/fakeregfile_*`` and ``*/fakeram*``, which find 1.x's three masters in
1.0 to 2.1 and 3.0's two in 3.0. ``scripts/load_timing.tcl`` and the layout
picture read the views of the macros that the database holds.

Release 3.0 outline
-------------------

The slot is 3:2 within 1% and at most 10,500 um2. The core height stays on
the 2.16 um step, where the rows and the M4 tracks of the macro pins meet,
and 2.0's margins are kept (2.70 um at the sides, 1.08 um top and bottom).
Two outlines fit under the slot, and the next step up (126.36 x 84.24 um,
10,644.6 um2) does not.

.. list-table::
   :header-rows: 1

   * - quantity
     - larger outline
     - smaller outline
   * - core
     - 117.720 x 79.920 um (2,180 sites, 37 steps)
     - 114.480 x 77.760 um (2,120 sites, 36 steps)
   * - die
     - 123.120 x 82.080 um, 10,105.7 um2
     - 119.880 x 79.920 um, 9,580.8 um2
   * - starting utilization
     - 51.98%
     - 54.94%
   * - placeable area at the floorplan
     - 4,800.3 um2 (56.00% filled)
     - 4,294.1 um2 (62.60% filled)

The starting utilization is the cell area with every flop at its scan
twin's area (2,688.0 um2 from 3.0's first synthesis) and the macros
(2,202.5 um2) over the core. The placeable fill is that cell area over the
rows outside the 6 um pin strips, as the floorplan check counts it. Both
outlines were tried at global route (record R41). The smaller ended with no
overflow, as 2.1 does, and placed with no worse timing at SS than 2.1 on any
clock, so it is the block's outline. The specification states it with a
starting utilization of 54.9% within a point and a placeable fill of 62.6%
within two points, at most 70% once placed. Placed, with spares and repair
buffers, the fill is 67.1%.

Release 3.0 floorplan
---------------------

``flow/small_floorplan.tcl`` finds the macros by instance name, since the
input store and both delay lines are now the same master, and derives every
place from the outline and the masters.

* The capture row stands flush with the north edge: two facing pairs, each
  an east-facing and a west-facing memory around a 19 um channel that holds
  their pins, and the pairs back to back. The row (73.9 um, 77.9 um with
  halos) is centred, which leaves 18.3 um of rows beyond each end halo on
  the smaller outline.
* The input store sits in the south-west corner with its pins east. The
  ``fe_*`` band lies on the west edge above its halo.
* The delay lines stand in the south band with their pins west toward the
  CORDIC, 19 um apart, so that the phase line's pins face rows, and the
  phase line leaves a 14 um row piece to the east edge (14.05 um as placed).
  The band is 33.74 um tall on the smaller outline, so 12 rows (3.7 um)
  pass between the lines' halos and the capture row's halos. Those rows stay
  whole.
* Each pin face has a 6 um soft blockage in front of it, halo included, as
  in 2.0.

The trials also placed the delay-line pair centred in the south band
(``small_arrangement middle``). That placed with 13.2 ps of slack on
clk_half at SS against 32.0 ps, so the pair stays at the east, next to the
``pa_*`` and ``dco_*`` pins that its outputs feed.

The pins are placed by ``flow/small_pins.tcl``: ``fe_*`` on the west edge
above the input store, the AXI band on the north edge from the core's west
end (its nets cross the west capture pair on M5 and above, since the macros
block M1 to M4), ``pa_*`` and ``dco_*`` at their 1.x places from the table
of 2.0's settings, and ``clk_tx``, ``tx_rst_n`` and the test pins on the
south edge.

Release 3.0 clock root
----------------------

``clk_tx`` takes the x of the placeable area's centroid, as in 2.0, because
the three trees' sinks gather there. The placeable area has holes, so the
centroid can fall on a macro, its halo or a pin strip. The floorplan
therefore tries the centroid's x, rounded to the 0.384 um pin grid, and then
places one step west and east in turn, until u_clkrst's box (6.53 x 3.24 um
at the core's south edge, for its 30 cells at half fill), the pin and the
path between them cross none of these. On the layout the first place was
clear: the pin is at x 55.31 um, 0.16 um from the centroid's x, and the
box's east edge is 0.83 um clear of the amplitude line's pin strip. The
floorplan check's ``clock_root`` rule holds this, and
``make small-check-floorplan-fails`` moves the pin and its box under the
amplitude line, which must fail it.

Release 3.0 SRAM clocks
-----------------------

3.0 keeps 2.1's clock-tree setting for the gated register-file pins. Each
cell that drives an SRAM clock pin is sized for at most 60 ps between 10%
and 90% at SS on the clock report's scale. On 2.1's layout ICGx5p33DC was
the smallest gate within that aim at every register-file pin (54.6 to
56.4 ps), so all six register-file gates of 3.0 are ICGx5p33DC. The capture
memories keep the BUFx8 that 2.0 chose for their buffers. ``make
small-gate-sizes`` swaps each driver through every size on the routed
layout:

.. list-table::
   :header-rows: 1

   * - pins
     - as laid out, func SS
     - smallest within 60 ps
     - largest size
   * - six register-file pins, gates
     - ICGx5p33DC, 54.5 to 57.6 ps
     - ICGx5p33DC (57.6 ps)
     - ICGx8DC, 41.8 ps
   * - four capture pins, buffers
     - BUFx8, 48.3 to 48.7 ps
     - BUFx6f (58.1 ps)
     - BUFx24, 27.9 ps

The clock report lists the ten pins in every mode and corner (section
Release 3.0 of the release notes gives them), and the gate sizes report
fails on any pin over the aim. Run on 2.1's layout, it fails on 2.1's six
register-file pins (``make gate-sizes-aim-fails``).

Release 3.0 power grid, spares and scan
---------------------------------------

The grid is 2.0's layer plan (``flow/compact_pdn.tcl``) on the new core:
11 M7 strap pairs at 10.368 um, the nearest whole number of pitches to
10.8 um across 114.48 um.

The spare plan of 2.0 takes each cluster's domain from the logic it serves,
and on 3.0's first placement clk_tx led in none of the 20 clusters: its 820
logic cells lie in a strip along the east edge, among clk_half cells. A
domain that leads nowhere now gets one cluster more, centred on the clk_tx
cell with the largest share of clk_tx cells within 5 um (100% at
(115.13, 65.47) um). 1.0 to 2.1 never reach that case, so they keep their
spares and checksums. The layout has 24 clusters, 514 spares and 74 ties
(2.7% of 19,117 logic cells), with clk_tx 6, clk_half 13, clk_qtr 9 and aclk
6 flops, every judged logic cell within 14.40 um of a complete cluster, and
2.1's tie-stub mending, which found nothing to mend.

Eight chains, one domain each, are stitched by location: aclk 232 flops,
clk_half 274, 274, 274 and 273, clk_qtr 234 and 233, clk_tx 186. Repair
after the tree added 1,643 hold buffers (2.1: 1,940).

.. list-table::
   :header-rows: 1

   * - setting
     - 2.1
     - 3.0
   * - ``small_outline``, ``small_outlines``
     - (2.0's outline)
     - the smaller of the two
   * - ``small_arrangement``
     - (2.0's floorplan)
     - east
   * - ``macro_clock_gates``
     - ICGx5 on both register-file masters
     - ICGx5p33DC on fakeregfile_64x64
   * - ``macro_clock_buffers``
     - BUFx8 on fakeram_256x64
     - BUFx8 on fakeram7_256x34
   * - ``pin_table``
     - 2.0's pins
     - none: pins from 3.0's bands
   * - ``macro_cells``
     - 1.x's three masters
     - fakeregfile_64x64, fakeram7_256x34

Release 3.1 in the same slot
============================

Release 3.1 (level ``polar_tx_small_rows``) is 3.0's netlist laid out again
in 3.0's outline and pins, with rows in the south-east corner that 3.0 lost
to the row cut (review row U1). Its settings,
``flow/polar_tx_small_rows.cfg.tcl``, read 3.0's and then set what differs.
Every shared script keeps 3.0's behaviour when those settings are absent,
and 1.0 to 3.0 rebuild to their checksums. The build is in
``build/polar_tx_small_rows``, whose ``1_synth.v`` is a copy of 3.0's,
``make rows-handoff`` makes its views, and the targets carry the prefix
``rows-``. Unless a figure names another run, the figures come from run
R48, on the layout that R49 rebuilt byte for byte.

Row pieces as the cut builds them
---------------------------------

The row cut moves each halo edge out to the site grid and keeps a piece
only if it is at least the minimum row length plus two sites, 14.108 um.
3.0's piece east of the phase line was 260 sites (14.040 um) and was
dropped. With ``row_piece_measure cut`` the floorplan script measures every
gap between snapped halo edges and stops on one that is neither 0 nor at
least 14.108 um, and the floorplan check's ``macro_gap`` and
``delay_line_place`` rules do the same. The ``rows`` arrangement places the
phase line for 262 sites (x 92.664 um) and the amplitude line 19.008 um west
of it (x 65.286 um), two sites west of 3.0's places. Every piece of 3.1 as
built:

================================================  ===================
piece                                             built (um, sites)
================================================  ===================
phase line's halo to the east edge                14.148 (262)
amplitude line's halo to the phase line's halo    14.958 (277)
input store's halo to the amplitude line's halo   50.166 (929)
west edge to capture memory 0's halo              18.252 (338)
capture memories 0 and 1, 2 and 3 (channels)      14.958 (277) each
capture memory 3's halo to the east edge          18.306 (339)
================================================  ===================

The floorplan check's ``rows_built`` rule reads the rows in the database.
Outside the macros, each grown by its halo plus one site in x and one row in
y, and outside any hard blockage, every strip of the core must be covered
by rows. Whatever is not is dead area, reported as rectangles. The
allowance of a row in y is needed because the cut takes away a whole row
that a halo overlaps (0.216 um above the register files' halos, 0.256 um
under the capture row's). The rule is held where ``row_piece_measure`` is
``cut``, and on earlier releases it is printed as a note. The check also
prints each intended row piece with its width on the macros, snapped, the
cut's minimum and the width as built.

Pins and clock root
-------------------

``flow/polar_tx_small_pins.tsv`` is generated by ``scripts/pin_table.py``
from 3.0's floorplan DEF and places every signal pin, as 2.0's table does
for 2.1. ``clock_root_box`` gives u_clkrst's region from the same DEF (x
52.029 to 58.563 um, y 1.080 to 4.320 um). The floorplan stops if the box
differs in size from what the 30 root cells ask for, if it meets a macro, a
halo or a pin strip, or if ``clk_tx`` in the table is more than half a pin
pitch from its middle. With rows in the corner the placeable area's
centroid is at x 60.07 um, inside the amplitude line's pin strip. 3.0's
rules on 3.1's floorplan put ``clk_tx`` at x 55.68 um and moved 141 of the
232 signal pins, among them the front-end and AXI bands, whose places the
band placement also derives (``make rows-pin-trial``, record R46). The floorplan check compares
the die, every signal pin and both supply pins with 3.0's floorplan DEF,
and ``layout_reference_leaves_out`` names the rows and macro places, which
change on purpose. The box stays 0.72 um clear of the amplitude line's pin
strip (3.0: 0.83 um).

Fill
----

The placeable area is what the rows cover less the soft blockages, 4,711.1
um2 (3.0: 4,294.1 um2). The floorplan check reads 57.06% at the floorplan,
61.36% placed and 65.17% on the routed layout without fillers and taps,
each held to 70% (``routed_fill_limit`` for the routed layout). 3.0's routed
layout reads 71.19% and is the routed rule's failing case.

Spares and hold
---------------

The spare plan counts a cluster to the domain that leads among its row
points, and the spare stage to the domain of the logic cells nearest its
packed cells. On 3.1 the plan gave clk_tx two clusters of three flops, and
the stage counted the one on the north edge above capture memory 3, with a
single clk_half cell near it, to clk_half, which left clk_tx three flops.
``spare_plan_min_flops`` is 8 in 3.1 (2.1 and 3.0: 6), which gives each
clk_tx and aclk cluster four flops, and the rule stays four. The stage
placed 26 clusters, 558 spares and 78 ties (2.9% of the logic cells).
Repair after the tree added 1,734 hold buffers (3.0: 1,643).

.. list-table::
   :header-rows: 1

   * - setting
     - 3.0
     - 3.1
   * - ``row_piece_measure``
     - none (14 um on the macro coordinates)
     - cut
   * - ``small_arrangement``
     - east
     - rows
   * - ``placeable_fill``
     - 0.626
     - 0.571
   * - ``routed_fill_limit``
     - none
     - 0.70
   * - ``pin_table``
     - none: pins from 3.0's bands
     - 3.0's pins
   * - ``clock_root_box``
     - none: from the centroid
     - 3.0's box
   * - ``layout_reference_leaves_out``
     - none
     - rows and macros
   * - ``spare_plan_min_flops``
     - 6
     - 8

Release 1.3.2 in metal
======================

Release 1.3.2 (*polar_tx specification*, section Releases 1.3.2, 2.2 and
3.2) is the second fix made by the procedure of section Metal-only changes
on 1.2, on the 1.3 layout. ``make metal-status-handoff`` builds it in
``build/polar_tx_metal_status/`` from a copy of the 1.3 database, checked
against ``eco/release_1.3.sha256``. Its sources are the 1.3 sources with the
patches of ``eco/status/`` and ``eco/metal_status/``. Figures are from run
R51.

The patch
---------

The table (``eco/metal_status/netlist_patch.tsv``) was written by hand from
the 1.3 netlist around u_cap, u_regs and u_clkrst. It needs one register and
ten gates.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - reused 1.3 nets
   * - busy's next state, kept only while busy, stop and the synchronized
       link clear are not all 1
     - ``spare_c25_inv``, ``spare_c25_nand3``, ``spare_c25_oa21`` (an AND2)
     - ``_21334_`` (busy's old next state), ``net1136`` (busy), ``net146``
       (stop), ``_01757_`` (the clear's complement)
   * - ``busy_or_done`` on the ungated clk_half, from NOR2 of the next states
       of busy and done, its QN true, on the scan chain between busy and
       ``stop_seen``
     - ``spare_c25_flop1``, ``spare_c25_nor2``
     - ``_21403_`` (done's next state), ``_01752_`` (busy's QN) and
       ``net11`` (scan enable); ``stop_seen``'s SI moved
   * - done holds for a cycle of the reset while ``busy_or_done`` clears
     - ``spare_c25_ao32``
     - ``_03123_`` (``rst_half``), ``_21374_`` (done)
   * - the busy synchronizer takes ``busy_or_done``; CAP_BUSY reads
       ``busy_or_done`` and not done
     - ``spare_c25_ao21`` (A1 and A2 joined)
     - ``_01746_`` and ``_02728_``; pin A of ``_21957_`` moved
   * - TX_ACTIVE reads ``tx_active`` and not the reset
     - ``spare_c21_oa21`` (A1 and A2 joined)
     - ``_02699_``, ``_01736_``; pins A2 and A3 of ``eco11__22047_`` moved
   * - ``tx_active`` holds for a clk_half edge when a reset stops
       transmission
     - ``spare_c21_ao332``
     - ``_21350_`` (``datapath_run``), ``_21373_``, ``_01799_``, ``net140``
   * - the clk_tx root gate's enable: ``root_enable`` or not ``tx_rst_n``
     - ``spare_c14_inv``, ``spare_c14_ao21`` (A1 and A2 joined)
     - ``_02600_`` redriven, its inverter on a new net; ``net1856``
       (``tx_rst_n`` from the input buffer)

``busy_or_done`` is written in the RTL as a register of the next states of
busy and done, and the clear's cut as a term after the if chain, so that
each new next state is a gate on top of one that the 1.3 netlist already
computes. The equivalence of the fixed layout with the reference then needs
no invariant. A net that loses its last load keeps no wire, which the stage
refuses, so the two inverters whose outputs lost their loads feed the new
cells. ``tx_rst_n`` is taken ahead of its two hold buffers: behind them the
root gate's setup read -27.9 ps at SS in the stage's timing, ahead of them
+39.6 ps, and sign-off reads +49.6 ps. The gate's hold is unaffected, since
``tx_rst_n``'s budget counts from a leaf of the clk_tx tree and the gate
sits at its root.

.. list-table::
   :header-rows: 1

   * - figure
     - R51
   * - spares used
     - 11: cluster 25 (flop, INV, NAND3, OA21, NOR2, AO32, AO21), cluster
       21 (OA21, AO332) and cluster 14 (INV, AO21); 1.3 used 13 in clusters
       3 and 21
   * - nets of the patch
     - 39: 11 new, 28 routed again (9 of them tie nets), 11 with branches added
   * - nets held, nets moved outside the patch
     - 25,613, 0
   * - router markers, antenna faults, M1 wire
     - 0, 0, 0
   * - clock sinks against 1.3, largest change
     - 1,927 sinks, none lost or new; 0.50 ps at SS, 0.30 ps at FF
   * - frozen comparison with 1.3
     - base layers, M1 and V7 to M9 unchanged but the 32 nets that take new
       V1 vias onto cell pins, listed in the sign-off configuration

Reference netlist
-----------------

The reference is made as 1.3's was, one level up: the 1.3.2 RTL is
synthesized with 1.1's build choices, the change list against the 1.3
synthesis has seven endpoints (busy, done, ``tx_active``, the root gate's
ENA, ``s_axi_rdata[1]`` and ``[2]`` and the busy synchronizer's first
stage) and one new register, and ``flow/eco_patch.py`` copies their cones
into the 1.3 reference under the prefix ``eco132_``
(``eco/metal_status/changes_1.3.2.txt``, ``make metal-status-changes``).
``make metal-status-equivalence`` proves the reference equal to the 1.3.2
RTL, and its twin, with A1 and B of one new AO21 swapped, must be found
different. Sign-off then proves the layout equal to the reference.

Releases 2.2 and 3.2
====================

Releases 2.2 and 3.2 are laid out again from synthesis with the flows and
settings of 2.1 and 3.1: 2.2 from the 2.1 sources with ``eco/status``, and
3.2 from the 3.0 sources with ``eco/status`` and 3.0's memory settings,
where 3.1 took 3.0's netlist. The 2.1 sources that 3.0 starts from are built
apart, in ``build/polar_tx_low_power/src_2.1/``. Figures are from run R51.

On the 3.2 netlist the spare plan put a cluster between clk_tx's clock root
box and the amplitude line's pin strip, and the spare legalization pushed
17 of its cells into the strip, which the spare report refuses. The spare
stage can now close the halos and pin strips to the legalizer with
placement blockages that it removes afterwards
(``spare_legalize_closed``), which 3.2 sets. The earlier levels leave it
unset and rebuild to their checksums.

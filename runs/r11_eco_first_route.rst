================================
R11: first route of the 1.1 ECO
================================

R10 and R11 were the first runs of the ECO stage on a copy of the 1.0
routed database, on the work that became commit 27ef1c7. R10 stopped while
applying the patch::

    Error: offset_eco.tcl, 186 patch: no cell _21885_ in the 1.0 layout

The patch reused a 1.0 net by its driver, a gate of the 1.0 netlist that
repair had taken out of the layout. The patch script now reads the 1.0 DEF
and reuses a net only where its driver is still there with the same
function (178 nets reused, 385 gates copied).

R11 placed, repaired and routed the patch without markers, but the route
moved three clock nets that the ECO had not touched::

    eco: clock nets: 187 kept as in 1.0, 3 moved, 9 leaf nets with new sinks
    Error: the route moved clock wiring that the ECO did not touch:
        clknet_leaf_8__02289_ clknet_leaf_45__02289_ clknet_leaf_3__02287_

On ``clknet_leaf_8__02289_`` a new full adder (``FAx1``, pins on M2) had
been legalized under the clock net's M2 wire, and the router moved the
clock wire off its pin. This is finding E4 of the review, seen. The rows
under every clock wire on M2 are now closed while new cells are legalized,
and the clock nets without new sinks are held through the route. With both,
all clock nets kept their wires in every later run.

R11 also put all 16 new clk_half flops into chain 1 (247 to 263 flops),
because its siblings all lie in that chain, and left the link from the last
new flop back into chain 3 at 7.0 ps of hold at FF, which hold repair did
not touch because the next flop is held:

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12 on
   * - longest scan chain
     - 263 flops
     - 251 flops
   * - hold, func FF (flow)
     - +7.0 ps
     - +14.0 ps
   * - clock nets moved by the route
     - 3
     - 0

Each new flop now joins the shortest chain of its clock domain, and each
return link gets a buffer when it is made.

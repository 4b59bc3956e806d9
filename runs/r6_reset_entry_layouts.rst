==========================================
R6: first layouts of the reset-entry fix
==========================================

R6 took the RTL of F1 and F1.8 (commit 3e8fedc) through the flow twice,
to the hand-off views, without the sign-off command. The netlist grew from
17,147 to 17,259 cells, which is the changed divider, the capture stop and
a few more repair buffers in synthesis.

The first pass derived the outline from the netlist's area as before, and
got a core 0.108 um wider than the frozen one::

    floorplan: core 131.220 x 86.400 um at 54.7% utilization, die 144.180 x 95.040 um

That die is 13,702.9 um2, over the specification's die area goal of 13,690
to 13,695 um2. The outline now stands in the flow's settings, at the frozen
131.112 x 86.400 um core, and a changed netlist no longer moves it.

The second pass, on the frozen outline, routed with too little setup margin
at SS. The worst path was the CORDIC's amplitude output (``u_cordic``
iteration 13 to ``amp[16]``), 1,682 ps of logic in a 1,808 ps period::

    scene             WNS        TNS  failing       hold   hold TNS  failing
    func_ss          35.2        0.0        0       27.5        0.0        0
    func_ff         307.3        0.0        0        9.1        0.0        0

Repair after the tree and at global route aimed at only 10 ps of setup and
12 ps of hold, so the margin above that was left to placement. R5 had
reached +76 ps by chance. The margins are now 80 ps for setup and 16 ps for
hold, which repair then met (R7).

.. list-table::
   :header-rows: 1

   * - pass
     - outline
     - setup SS after route
     - hold FF after route
     - placed cells
   * - 1
     - derived, die 13,702.9 um2
     - +76.0 ps
     - +11.0 ps
     - 20,252
   * - 2
     - frozen, die 13,692.6 um2
     - +35.2 ps
     - +9.1 ps
     - 20,449

The figures are the flow's own, with the sign-off command not run.

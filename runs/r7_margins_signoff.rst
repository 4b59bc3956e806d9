=============================================
R7: repair margins and the first sign-off run
=============================================

R7 was the flow at commit 3e3ae31 with the views of 95bb3f4 (repair to 80 ps
of setup and 16 ps of hold), followed by a whole sign-off run outside
``make signoff``. Repair at the new margins took the layout to::

    scene             WNS        TNS  failing       hold   hold TNS  failing
    func_ss         124.0        0.0        0       37.0        0.0        0
    func_ff         307.2        0.0        0       14.0        0.0        0

for 500 more cells than R6 (20,948 placed, 2,891.3 um2). The sign-off run
passed every layout and timing check, with setup +137.1 ps at SS and hold
+13.8 ps at FF, and failed only where the testbench still held the old
reset edges::

    SIGNOFF FAIL polar_tx (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record
    fail run/test=reset_tx: ... outputs not idle (pa 0 000, dco 1 f73b00)

The bench expected ``dco_*`` idle from A+3, where the specification now
gives A+4 or A+5, so reset_tx, divider_phase and capture failed on the RTL
and on both netlists (F1.1). Coverage and mutants failed with the bench. The
record check failed because setup at SS moved from the recorded 67.6 ps to
137.1 ps, which needs a new record.

The testbench was brought to the new edges and extended before R8. The
hand-off models of R7 served the first run of the model check, and the
clock report read the derated insertion on this layout for the first time:
343.6 ps at the latest clk_tx sink against the 350 ps cap. That leaves
6.4 ps, because the whole tree sits about 12 ps later than in R5.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R7
   * - setup SS / TT / FF
     - +67.6 / +295.7 / +328.6 ps
     - +137.1 / +274.1 / +310.3 ps
   * - hold SS / TT / FF
     - +32.9 / +18.4 / +10.2 ps
     - +37.2 / +23.0 / +13.8 ps
   * - latest clk_tx sink, SS, without / with derate
     - 314.0 / 329.7 ps
     - 327.2 / 343.6 ps
   * - latest divided sink, SS, without / with derate
     - 357.5 / 375.3 ps
     - 383.9 / 403.0 ps
   * - placed cells, cell area
     - 20,130, 2,840.7 um2
     - 20,948, 2,891.3 um2

Setup at TT and FF fell by about 20 ps, because their worst path is the
``tx_rst_n`` input into its capture flop, which now carries a second hold
buffer for its 60 ps minimum input delay.

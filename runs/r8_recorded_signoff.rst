===================================
R8: recorded SIGNOFF PASS after F1
===================================

R8 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
9a2cb1d, with the RTL of F1 and F1.8, the testbench of the new reset edges,
the frozen outline and the 80/16 ps repair margins. The build took 8 min
43 s on 8 threads, sign-off included. The layout repeated R7 exactly, and
the sign-off run passed every check, with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  clocks       19 of 19 items passed, 210 s
    PASS  bench        17 of 17 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 288 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS polar_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed, each with its failing twin::

    clock report: PASS, 50 rules in 4 modes and corners
    slvt share: PASS, 5.5% of 20948 cells, cap 35%
    SCAN PASS
    RESET PASS
    crossing report: PASS, 9 groups in 4 modes and corners
    model check: PASS, 62 port checks in 4 modes and corners, 32 within 10 ps of sign-off and 30 within their listed limits

An earlier pass of the same build in a clone outside the project's folder
also ended ``SIGNOFF PASS``, but with the lock check not applicable, since
no locked limits were beside it. It was repeated as R8 so that the lock is
compared.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R8
   * - setup, func SS / TT / FF
     - +67.6 / +295.7 / +328.6 ps
     - +137.1 / +274.1 / +310.3 ps
   * - hold, func SS / TT / FF
     - +32.9 / +18.4 / +10.2 ps
     - +37.2 / +23.0 / +13.8 ps
   * - setup, shift SS / FF
     - +5.16 / +5.44 ns
     - +5.29 / +5.47 ns
   * - latest clk_tx sink, SS, with / without derate
     - 329.7 / 314.0 ps
     - 343.6 / 327.2 ps
   * - latest divided sink, SS, with / without derate
     - 375.3 / 357.5 ps
     - 403.0 / 383.9 ps
   * - worst exchanging pair
     - 10.0 ps
     - 11.0 ps
   * - synthesized / placed cells
     - 17,147 / 20,130
     - 17,259 / 20,948
   * - cell area, utilization
     - 2,840.7 um2, 57.4%
     - 2,891.3 um2, 57.8%
   * - SLVT share
     - 3.2%
     - 5.5%
   * - mutants, all / control
     - 26 of 30 / 100%
     - 27 of 30 / 20 of 20
   * - IR drop, power at TT
     - 1.09%, 27.84 mW
     - 1.09%, 27.85 mW

Setup at TT and FF are below R5's, by 21.7 and 18.3 ps. Their worst path is
the ``tx_rst_n`` input into ``rst_capture``, which carries a second hold
buffer since the hold margin rose to 16 ps, so the loss buys the hold gain
at every corner. Not run in R8: the ``--release`` bars (R9).

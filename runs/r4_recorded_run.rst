====================================================
R4: recorded run after the capture handshake fix
====================================================

R4 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean build at
4cfdcce. Since R3 the testbench had gained a twelfth run in test mode, held
AXI responses and a sweep of a bus reset across a capture read. That sweep
failed on the RTL of R3: a CAP_AMP read accepted as ``aresetn`` fell left
the acknowledge toggle of u_cap set while the aclk side had cleared its
request, so the first read after the reset returned the pair of the old
request::

    ERROR at 41880.772 ns (clk_tx edge 46328): read of 028: got 000006c6 response 0, expected 00000869 response 0
    BENCH FAIL: 2 errors in run capture

The fix (9485978) clears the clk_half end of the read handshake with the
aclk side's clear, through its own synchronizer, as the settings shadows
already did. With the new checks the mutant score rose over the bar.

Every check passed but the record, which failed only because its pending
row no longer matched a failure. The run wrote ``runs/signoff.csv``, and
the row was removed::

    PASS  mutants      2 of 2 items passed, 263 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row polar_tx:record:run: remove the row
    SIGNOFF FAIL polar_tx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup, func SS
     - +73.4 ps
     - +67.6 ps
   * - hold, func SS / FF
     - +29.0 / +10.3 ps
     - +32.9 / +10.2 ps
   * - mutants caught, all / control
     - 25 of 30 / 19 of 20
     - 26 of 30 / 100%
   * - placed cells
     - 20,068
     - 20,130
   * - clock latency, skew (sign-off)
     - 325.2, 32.4 ps
     - 317.8, 25.8 ps

The surviving mutants are 7 (the clk_qtr gate enable while reset is
captured, which loses one pulse that the next edge's reset makes up), 18
and 19 (a macro clock pin inverted, which the reader's rule of never
touching the entry being written hides) and 28 (the datapath gate enable
held on, which only costs power).

=======================
R5: first SIGNOFF PASS
=======================

R5 was ``make signoff`` from a clean build at ccec125, with an empty
pending list, the recorded figures of R4 and the outline held by two goals.
The layout repeated R4's figures exactly, and the project's own checks ran
after the sign-off command::

    SIGNOFF PASS polar_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock report: PASS, 50 rules in 4 modes and corners
    slvt share: PASS, 3.2% of 20130 cells, cap 35%
    SCAN PASS
    RESET PASS
    crossing report: PASS, 9 groups in 4 modes and corners

Clock insertion from the clock pin, latest sink, without the OCV derates
(the project's clock report):

.. list-table::
   :header-rows: 1

   * - tree
     - func SS
     - func FF
     - shift SS
     - shift FF
     - skew SS / FF
   * - clk_tx (cap 350 ps)
     - 314.0
     - 180.4
     - 315.5
     - 181.0
     - 2.8 / 2.7
   * - clk_half (cap 420 ps)
     - 357.5
     - 207.2
     - 358.9
     - 207.8
     - 44.4 / 29.3
   * - clk_qtr (cap 420 ps)
     - 340.7
     - 194.2
     - 342.1
     - 194.8
     - 26.4 / 16.9
   * - aclk
     - 325.5
     - 195.8
     - 326.5
     - 190.3
     - 5.3 / 3.9

The worst arrival difference of an exchanging pair between ratios is 10.0 ps
(clk_tx to clk_qtr, at SS). Not run in R5: the ``--release`` bars, and any
check on a partition, since the block is flat. IR drop and power rest on the
SRAMs' typical view and the 2 mW per macro of the specification, so they
are estimates.

==============================================
R15: recorded SIGNOFF PASS of 1.0 and the ECO
==============================================

R15 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
aebf643, on 8 threads, in 18 min 34 s. It rebuilt release 1.0 from
synthesis, ran its sign-off and own checks, then built the release 1.1 ECO
on that layout and ran its sign-off, the equivalence of its netlist and its
own checks. The 1.0 figures equal R8's, and the rebuilt DEF and database
matched the handed-off checksums before the ECO started::

    SIGNOFF PASS polar_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    eco: 43 registers changed
    eco patch: 43 endpoints changed, 48 new registers, 385 new cells, 178 nets reused
    eco: routed with 187 clock nets held: 0 violations
    eco: clock nets: 187 kept as in 1.0, 0 moved, 12 leaf nets with new sinks
    clock sinks against 1.0: PASS
    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 168 changes
        note: clock_tree: frozen.except allows 48 changes
    PASS  goals        13 of 13 items passed
    SIGNOFF PASS polar_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    Verdict: EQUIVALENT (exit 0)

The own checks passed on both layouts, each into its own folder:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1 ECO
   * - clock report
     - PASS, 50 rules
     - PASS, 50 rules
   * - SLVT share
     - 5.5% of 20,948 cells
     - 5.9% of 21,397 cells
   * - scan shift
     - PASS, 8 chains
     - PASS, 8 chains, longest 251 flops
   * - reset simulation, RTL and netlist
     - PASS
     - PASS
   * - crossing report
     - PASS, 9 groups
     - PASS, 9 groups (``runs/crossing_report_eco.rst``)
   * - model check, both modes at SS, TT and FF
     - PASS, 93 checks, none over sign-off
     - PASS, 93 checks, none over sign-off

How the ECO moved the figures that had little room (clock report and
sign-off, func SS unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1 ECO
   * - clk_tx latest sink with derate (cap 350 ps)
     - 343.6 ps
     - 344.1 ps
   * - clk_half latest sink with derate (cap 420 ps)
     - 403.0 ps
     - 405.2 ps
   * - clk_half skew (cap 80 ps)
     - 67.6 ps
     - 63.9 ps
   * - worst exchanging pair
     - 11.0 ps
     - 5.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 24.5 ps
     - 30.6 ps
   * - setup, func SS / TT / FF
     - +137.1 / +274.1 / +310.3 ps
     - +137.0 / +274.1 / +310.4 ps
   * - hold, func SS / TT / FF
     - +37.2 / +23.0 / +13.8 ps
     - +35.6 / +22.0 / +13.7 ps
   * - AXI input setup
     - +461.3 ps
     - +244.9 ps
   * - power at TT (estimate)
     - 27.85 mW
     - 27.89 mW

The clk_half skew and the worst pair fell, because the shadow leaves that
took new sinks became later and closer to their readers. The AXI input
setup slack fell on ``s_axi_awaddr`` into the new FREQ_OFFSET register,
whose write decode was placed with the new flops. The bench of the ECO
sign-off caught 27 of 30 mutants and all 20 in control logic, with 100% of
lines and 98.9% of branches.

Not checked, as in R8: everything the integration notes list under What the
sign-off did not check. The testbench of this run is that of e6e0f2d but
for two strobe checks on PHASE_GAIN, which the release run R16 includes.

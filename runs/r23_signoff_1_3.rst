=================================================
R23: recorded sign-off of releases 1.0 to 1.3
=================================================

R24, the release run of 1.3, is the last section.

R23 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
110247e, with an empty home folder and build folder, on 8 threads. It
rebuilt 1.0, 1.1 and 1.2, each checked against its hand-off checksums, and
ran the sign-off command and the own checks on each::

    SIGNOFF PASS polar_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check and twin passed on the three layouts, and the 1.1 ECO's
equivalence job passed. The run then stopped in the 1.3 fix stage, 36
minutes in, because the stage wrote its DRC report into a folder that a
clean build had not made yet (the stage had only run in a build folder
where it existed). 1dcffed makes the folder in the stage, and changes
nothing else. The 1.3 part of the target was then run in the same clone at
1dcffed, as the target runs it: ``make metal-handoff``, the sign-off command
with ``--record``, ``make metal-equivalence`` and ``make metal-own-checks``::

    SIGNOFF FAIL polar_tx_metal (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, rtl, macros, power, ir, goals
    (the equivalence job: no relation between the registers found, exit 2)
    (every own check and twin of 1.3 passed)

The first 1.3 sign-off run found none of the patched sources, because
``make metal-handoff`` did not apply the 1.3 patches: only the CI target
and the equivalence job did. 2cb3aa5 makes the views depend on them, and the
sign-off run of 1.3 was run again in the same clone at 2cb3aa5, recorded::

    SIGNOFF PASS polar_tx_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run took 27 min 48 s to the stop and 13 min 2 s for the 1.3 part,
and the sign-off run of 1.3 about 9 minutes more.

Release 1.3
===========

The fix stage gave the layout of R21 again: the same 39 nets, 13 spares,
25,602 held nets, no marker, no antenna fault, and the clock sinks within
0.50 ps of 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R19)
     - 1.3 (R23)
   * - setup slack, func SS / TT / FF
     - +137.0 / +274.0 / +310.3 ps
     - +137.0 / +274.0 / +310.3 ps
   * - hold slack, func SS / TT / FF
     - +35.6 / +21.9 / +13.6 ps
     - +32.1 / +18.2 / +10.2 ps (the new chain links)
   * - cells added / removed / resized / moved, nets rerouted
     - 652 / 0 / 3 / 3, 225
     - 0 / 0 / 0 / 0, 39
   * - spares used
     - none
     - 13, clusters 3 and 21
   * - layers changed against the start, each merged
     - every layer (cells added)
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   * - largest clock sink change against the start, SS / FF
     - 6.5 ps on a leaf with a spare flop
     - 0.50 / 0.30 ps
   * - RTL comparison
     - PASS
     - PASS, 226 of 6,484 points on 20,000 random cycles

The project's own equivalence job of the 1.3 layout's netlist with the
patched RTL ended undecided (exit 2): the tool found no relation between the
registers. The same job on the 1.2 layout's netlist against the 1.1 RTL,
run by hand during R21, ended the same way, as did variants with the
resets named, the registers' power-up chosen after reset, and scan_mode
held; so the limit is the tool's on routed netlists of this design, not the
fix. It fails ``make metal-equivalence`` and therefore ``make signoff``.

Probes of the testbench
=======================

No mutant of the sign-off command landed in the logic that 1.3 adds. Two
copies of the 1.3 RTL were therefore run through the 1.3 testbench by the
sign-off command (``--only bench``, outside the repository):

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - result
   * - the 1.1 event rule (each start or clear flips its toggle)
     - FAIL: runs capture (6 errors) and store_flow (4 errors), the double
       starts and clears
   * - no stale mark (the held copies taken as sent after a link clear)
     - FAIL: run reset_both (3 errors), the starts after a transmit reset
       under the hold

CI (``.ci/run`` on a clean clone of 110247e with an empty home folder)
passed its 8 steps in 10 min 3 s, the 1.3 testbench with coverage and
mutants among them.

R24: release run of 1.3
=======================

R24 is ``signoff run signoff/polar_tx_metal.toml --release`` in R23's clone,
moved to the release commit 784ba8a, which differs from 2cb3aa5 in the
documents and the recorded rows alone. It took 9 min 28 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open. CI passed its 8 steps on a clean clone of 784ba8a in
9 min 13 s.

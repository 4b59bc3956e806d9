==============================================
R26 to R29: recorded sign-off of release 1.3.1
==============================================

R28, the same run on the release commit, and R29, the release run, are the
last section.

R26 and R27 are each one uninterrupted ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of 8a33ce2, with an empty home folder and build folder,
on 8 threads. They ran side by side in two clones. Each rebuilt 1.0 to 1.3
from committed files, checked each against its hand-off checksums, and ran
the sign-off command, the project's own checks and the equivalence jobs on
each. Both ended with exit 0, so ``make signoff`` passed as a whole::

    SIGNOFF PASS polar_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

R26 took 44 min 8 s and R27 44 min 9 s. The commits after 8a33ce2 add
documents, the tool notes, the recorded figures and the
``metal-clock-spacing`` target, which ``make signoff`` does not run.

Checksums
=========

In both runs the rebuilt 1.0, 1.1, 1.2 and 1.3 matched
``eco/release_1.0.sha256`` to ``eco/release_1.3.sha256``, each checked by
the target before the next release's stage started. The two runs gave the
same checksums for 29 files: ``final.def`` and ``final.odb`` of the four
releases, the 1.1 patch and patched netlist, the 1.3 synthesis and
reference netlist, and every 1.3 hand-off view (LEF, netlist, SDC, SPEF and
Liberty of each mode and corner, chain description and spare map).

.. list-table::
   :header-rows: 1

   * - release
     - ``final.def``
     - ``final.odb``
   * - 1.0
     - ``367726cf...``
     - ``d0aaea37...``
   * - 1.1
     - ``73c19573...``
     - ``8496586e...``
   * - 1.2
     - ``ae5630f2...``
     - ``1f535aaf...``
   * - 1.3
     - ``6a343f59...``
     - ``7f214317...``

The 1.3 checksums come from the files handed off in R23, which R26 and R27
both matched. The rebuilt 1.3 GDS of R26 was compared with R23's handed-off
GDS by ``scripts/gds_compare.py``: 39 layers, none changed. Its file
differs from R23's and R27's only in the time stamp.

Each stage ran once in the R26 log: one synthesis of 1.0, of the 1.0
reference, of 1.1 and of 1.3, one run of each layout stage from the
floorplan to the 1.3 fix, and 40 runs of the view writer (ten views for each
of the four releases).

Change lists and proofs
=======================

The 1.1 ECO read ``eco/changes_1.1.txt``::

    eco patch: 43 endpoints changed, 48 new registers, 385 new cells, 178 nets reused

and the 1.3 reference was built from ``eco/metal/changes_1.3.txt``::

    eco: 3 registers take their old names: u_regs.cap_start_toggle$_DFF_P_, u_regs.flag_clear_toggle[0]$_DFF_P_, u_regs.flag_clear_toggle[1]$_DFF_P_
    eco patch: 74 endpoints changed, 2 new registers, 129 new cells, 186 nets reused

.. list-table::
   :header-rows: 1

   * - check
     - R26 and R27
   * - ``make eco-equivalence``: the 1.1 patched netlist against the 1.1 RTL
     - EQUIVALENT
   * - its checks: a truncated report refused, the 1.1 patch applied again
       stopped on existing names
     - both failed as they must
   * - ``make metal-equivalence``: the 1.3 reference against the 1.3 RTL
     - EQUIVALENT
   * - its twin: two inputs of ``eco13__22208_`` swapped
     - NOT-EQUIVALENT (exit 1), as it must
   * - sign-off's equivalence check of 1.3: the layout against the reference
     - PASS: 1,893 of 1,893 registers' next states, 79 of 79 outputs, 736 of
       736 macro inputs, clocks and resets of 1,888 registers, with
       scan_en at 0 (111 s)
   * - sign-off's RTL check of 1.3: the layout against the 1.3 RTL
     - PASS: 1,667 of 1,893 registers' next states proved, 79 of 79 outputs;
       226 of 6,484 compare points rest on 20,000 random cycles (64 runs,
       0 differences)

The 226 points left to random cycles are the same list as in R24, all
registers of ``u_cordic`` (32), ``u_dsm`` (3), ``u_interp`` (88),
``u_phase`` (39) and ``u_rsmp`` (64). None of them is one of the 76
registers that 1.3 changes or adds, all of which are in ``u_regs``.

Figures
=======

The recorded figures equal R23's but for one: ``synth_cells`` of 1.3 is now
17,823, the cells of the reference netlist, where R23 counted the 22,049
cells of the layout's own netlist. Setup at SS is +137.0 ps, hold at FF
+10.2 ps, and the frozen check found no change in the base layers, ports,
pins, outline, placement, clock tree, M1 or V7 to M9, with 36 excepted
changes on M1 and 39 nets rerouted. Every own check and twin passed on the
four layouts.

Nothing failed in either run. Not run: a crosstalk analysis (the clock
spacing figures are in record R25).

Release 1.3.1
=============

R28 is the same ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of the release commit 4854d23, with an empty home folder, on 8 threads. It
ended with exit 0 after 40 min 35 s, with the four verdicts of R26
(28, 29, 29 and 29 checks passed), every own check, twin and equivalence
job passed, and each stage run once. Its 29 checksums equal R26's and R27's,
and its recorded figures equal the committed ones, so ``runs/signoff.csv``
was left unchanged.

R29 is ``signoff run signoff/polar_tx_metal.toml --release`` at 4854d23 in
R28's clone::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       13 of 13 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open and the pending list is empty. It took 8 min 57 s.

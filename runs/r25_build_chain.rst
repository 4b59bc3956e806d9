===============================================
R25: change lists, the 1.3 reference and probes
===============================================

These runs were made in the working build at 8620c3d to 8a33ce2 on 8
threads, while the build chain of release 1.3.1 was written (*polar_tx
implementation*, sections Repeatable builds and Reference netlist). They
decided the committed change lists, the 1.3 reference netlist and its
proof, and the clock-spacing figures. The layouts are those of release 1.3;
every stage that they ran matched the checksums of 1.0 to 1.3.

Change lists
============

``make eco-changes`` and ``make metal-changes`` were each run three times on
the same inputs, with a budget of 20 million steps.

.. list-table::
   :header-rows: 1

   * - pair
     - run
     - result
     - registers found
     - undecided
     - truncated
     - steps used
     - exit
   * - 1.0 and 1.1 syntheses
     - 1, 2, 3
     - NOT-EQUIVALENT, no list written
     - 43, the same file each time
     - 32 (``u_rsmp.pair[63:32]``)
     - yes
     - 2,270,578
     - fails
   * - 1.1 and 1.3 syntheses
     - 1, 2, 3
     - NOT-EQUIVALENT, list written
     - 74, the same file each time
     - 0
     - no
     - 2,237,164
     - passes

The 1.1 generator therefore fails, as it must, and the record says so:
``eco/changes_1.1.txt`` holds the 43 registers of run R15, which equal the
43 found here, and ``make eco-equivalence`` proves the netlist patched from
them (EQUIVALENT, 16 s). The 32 undecided points are resampler registers
that the change does not touch. Taking the 43 found registers out of the
comparison left them undecided at 2 billion steps, so a further run does
not settle them either. The stage hints are not used under a budget in
steps, and with a budget in wall time they do not fit the cut netlists,
whose new registers are extra inputs. ``eco/metal/changes_1.3.txt`` is the
list of the 1.3 runs. ``make change-list-fails`` refused the truncated
report in ``tests/cases/change_list_truncated`` and wrote no list.

Before 1.3.1 the build made the 1.1 list with a budget of 900 s of wall
time. Here it found 43 registers in six runs out of six. Under load it has
found 24, which is why the list is now committed.

1.3 reference netlist
=====================

The 1.3 RTL synthesized with the 1.1 build choices gives 17,490 cells and
1,888 registers (1.1: 17,323 and 1,886). Three toggles that gain an enable
are named ``$_DFFE_PP_`` by synthesis and take their 1.1 names back. The
patch into the 1.1 patched netlist::

    eco patch: 74 endpoints changed, 2 new registers, 129 new cells, 186 nets reused

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - ``make metal-equivalence``: the reference against the 1.3 RTL
     - EQUIVALENT, 18.9 s
   * - its twin: ``eco13__22208_`` (RDATA[1] read-back) with A1 and B2
       swapped
     - NOT-EQUIVALENT, 10.0 s, at ``s_axi_rdata[1]`` in frame 6
   * - first twin tried: ``eco13__37199_`` (the held set) with A1 and B
       swapped
     - undecided, with no pairing of the registers found, after 10 min
       30 s; not kept, since the twin must end as different
   * - sign-off's equivalence check, the 1.3 layout against the reference
       (``--only equiv``)
     - PASS, 6 of 6 items, 24 s
   * - the same check after the fix stage ran with inputs A1 and B of
       ``spare_c21_ao21`` swapped in the patch table (probe in a clone,
       4 threads)
     - FAIL: 1 of 1,893 registers' next states differ from the synthesized
       netlist, ``u_regs.s_axi_rdata[0]``

The probe is the failing case of the design review's J2: with the layout's
own netlist as its reference the check would have passed it.

The 1.1 proof was also tried with a budget of 200 million steps in place of
1,800 s: it ended undecided in 6 s with 565 points open, so the
proofs keep their wall-time budgets.

Dates and hash seeds
====================

After ``make all eco-equivalence metal-equivalence`` on the working build
(6 min 14 s, every stage run once because the stage scripts changed), a
second ``make all`` took 0.7 s and ran no stage. The 1.1 patch and the 1.3
reference came out byte for byte the same with ``PYTHONHASHSEED`` set to 1
and to 2. The 1.1 patch with the committed list, with ``eco_patch.py``'s
new prefix argument and clash check, equals the one of R15 byte for byte.
``make eco-patch-clash-fails`` applied the 1.1 patch again to the 1.1
patched netlist with the 1.0 layout and stopped on 631 names that the
netlist already holds.

Clock spacing beside the fix
============================

``make metal-clock-spacing`` lists the metal inside a clock net's
non-default spacing (``clock_trunk``: 0.048 um on M5, 0.064 um on M6 and M7,
58 nets). Coupling is the pair's total from an SS extraction of 1.3 that
keeps every coupling capacitance; the hand-off SPEF keeps those over 0.1 fF
only and lacks six of the nine pairs.

.. list-table::
   :header-rows: 1

   * - clock net
     - neighbour
     - layer
     - at (um)
     - spacing / rule (um)
     - parallel run (um)
     - coupling (fF)
     - since
   * - ``_02288_``
     - ``_21251_`` (fix)
     - M6
     - 24.165, 81.856
     - 0.032 / 0.064
     - 0.094
     - 0.0193
     - 1.3
   * - ``_02288_``
     - ``_21251_`` (fix)
     - M5
     - 24.288, 81.835
     - 0.024 / 0.048
     - 0.000
     - same pair
     - 1.3
   * - ``_02288_``
     - ``_21251_`` (fix)
     - M6
     - 27.586, 81.856
     - 0.032 / 0.064
     - 0.001
     - same pair
     - 1.3
   * - ``_02288_``
     - ``_21251_`` (fix)
     - M5
     - 27.600, 81.733
     - 0.024 / 0.048
     - 0.094
     - same pair
     - 1.3
   * - ``clknet_2_0_0__02572_``
     - ``_05385_`` (fix)
     - M5
     - 17.376, 84.805
     - 0.024 / 0.048
     - 0.000
     - 0.0001
     - 1.3
   * - ``_02287_``
     - ``eco11__02764_``
     - M6
     - 25.525, 85.504
     - 0.032 / 0.064
     - 0.078
     - 0.0081
     - 1.2
   * - ``_02288_``
     - ``_02797_``
     - M5
     - 27.504, 81.733
     - 0.024 / 0.048
     - 0.094
     - 0.0093
     - 1.2
   * - ``clknet_2_2_0__02572_``
     - ``clknet_leaf_2__02290_``
     - M6
     - 67.189, 46.144
     - 0.032 / 0.064
     - 1.054
     - 0.3293
     - 1.2
   * - ``clknet_2_3__f__02289_``
     - ``_01559_``
     - M5
     - 109.152, 46.149
     - 0.024 / 0.048
     - 0.000
     - 0.0001
     - 1.2
   * - ``clknet_3_4__f__02572_``
     - ``clknet_leaf_2__02290_``
     - M7
     - 67.200, 46.133
     - 0.032 / 0.064
     - 0.310
     - 0.1180
     - 1.2
   * - ``clknet_leaf_0__02290_``
     - ``net4151``
     - M6
     - 24.053, 63.872
     - 0.032 / 0.064
     - 26.414
     - 2.8154
     - 1.2
   * - ``clknet_leaf_0__02290_``
     - ``_02715_``
     - M5
     - 24.144, 76.357
     - 0.024 / 0.048
     - 0.094
     - 0.0120
     - 1.2

The same listing on 1.2 finds eight places: the seven marked 1.2 above and
one beside ``spare_c21_tie1_net``, which the fix rerouted away. The fix adds
five places, beside new branches of ``_21251_`` (the held copy of the flag
clear toggle, at both ends of the trunk ``_02288_``) and ``_05385_`` (the
new start condition), with 0.019 and 0.0001 fF of coupling: 0.9% of
``_02288_``'s 2.08 fF of wire and nothing of ``clknet_2_0_0__02572_``'s.
The largest shares are older: ``net4151`` runs 26.4 um beside the leaf
``clknet_leaf_0__02290_`` (15.0% of its wire), and the two trunks beside the
leaf ``clknet_leaf_2__02290_`` carry 24.5% and 12.8% of their own wire.

The router's count of 15 and the checker's 14 count markers, not places.
Checked area by area, the checker marks the wire end and the via metal of
one clock net apart, which splits three of the twelve places in two (15).
Over the whole die it merges the two markers at ``clknet_2_3__f__02289_``
(14). So eight markers predate the fix and seven lie beside its nets. The
router prints only its count, so the match with its 15 is inferred. No run
measured crosstalk delay or noise, and the coupling is the pair's total, not
the share at the place; every clock sink kept its insertion within 0.5 ps
of 1.2 (R21).

===============================================================
R49 and R50: recorded sign-off and release run of release 3.1
===============================================================

R49 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of 01dcd84, with an empty home folder, on 8 threads. It took
78 min 23 s and exited 0. CI (``.ci/run``) ran beside it on another clean
clone of the same commit. R50 is the sign-off command with the release bars
on the 3.1 configuration, in R49's clone brought to the release commit,
which adds R49's record, ``runs/signoff.csv`` and documents only.

R49
===

Two earlier starts of the same run were stopped within their first five
minutes, while 1.0 was still building, because a target was added to the
3.1 make include each time (the pin trial, and 3.0's floorplan cases on
3.1's floorplan). R49 is the third start, on the commit that holds both.

The run rebuilt each release from nothing and checked it against its
hand-off checksums before it went on: 1.0, the 1.1 ECO, the 1.2 ECO and the
1.3 fix to ``eco/release_1.0.sha256`` to ``eco/release_1.3.sha256``, 2.0,
2.1 and 3.0 from synthesis to ``eco/release_2.0.sha256`` to
``eco/release_3.0.sha256``, then 3.1 from 3.0's synthesis to
``eco/release_3.1.sha256``. Every checksum matched, so the changes to shared
files for 3.1 (the floorplan and pin scripts' settings for the row pieces,
the pin table and the clock root box, the arrangement trial's east port
nets, the floorplan check's new rules) left 1.0 to 3.0 as released, and
R48's 3.1 layout repeats from a clean clone.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - own checks and jobs
   * - 1.0 (``polar_tx``)
     - ``SIGNOFF PASS``, 28 passed
     - all passed, with their twins
   * - 1.1 (``polar_tx_eco``)
     - ``SIGNOFF PASS``, 29 passed
     - all passed; ECO equivalence EQUIVALENT
   * - 1.2 (``polar_tx_spare``)
     - ``SIGNOFF PASS``, 29 passed
     - all passed, with the spare report's twin
   * - 1.3 (``polar_tx_metal``)
     - ``SIGNOFF PASS``, 29 passed
     - all passed; the reference's job EQUIVALENT, its twin NOT-EQUIVALENT
   * - 2.0 (``polar_tx_compact``)
     - ``SIGNOFF PASS``, 28 passed
     - all passed; placed netlist EQUIVALENT to the 1.3 RTL
   * - 2.1 (``polar_tx_low_power``)
     - ``SIGNOFF PASS``, 28 passed
     - all passed; power table, differential simulations and faults,
       power-up runs and erratum, gate sizes
   * - 3.0 (``polar_tx_small``)
     - ``SIGNOFF PASS``, 28 passed
     - all passed; power table, differential simulation with 64 seeds and
       both faults, power-up runs, gate sizes and 2.1 failing the aim
   * - 3.1 (``polar_tx_small_rows``)
     - ``SIGNOFF PASS``, 28 passed (frozen, antenna, rebuilt, levels,
       faults and record not applicable)
     - all passed (below)

For 3.1 the run compared the abstract with 3.0's (size and 234 pins equal),
made the power table (22.370 mW over the workload and 23.098 mW with both
delay lines served from memory, each within 23.5 mW), proved the placed
netlist EQUIVALENT to the 3.0 RTL, and ran every own check of 3.0 with
3.1's settings: the clock report (54 rules, the ten SRAM clock pins
listed), SLVT share (5.8%), scan shift through all eight chains, the
four-state reset simulation, the crossing report, the model check on 3.0's
list (none over sign-off, 56 checks within their listed limits), the spare
report and its twin, the floorplan and scan check at the floorplan, global,
placed and routed stages with the rows rule, its two failing cases, 3.0's
five floorplan cases on 3.1's floorplan and 3.0's routed fill, the
abstract's failing case, the row cut trial at 260 to 262 sites, the rows
report on every released layout, and the gate sizes report against the
60 ps aim. 3.1's RTL is 3.0's, so 3.0's differential simulation and
power-up runs in the same run stand for it.

::

    SIGNOFF PASS polar_tx_small_rows: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lef_compare: polar_tx 119.88 x 79.92 um, 234 pins equal to build/polar_tx_small/handoff/polar_tx.lef
    power table: 22.370 and 23.098 mW, within 23.5 mW
    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off,
        37 within 10 ps below it and 56 within their listed limits
    PASS sram_clock_aim_func_SS: 10 SRAM clock pins within 60 ps as laid out,
        worst 59.1 ps at u_align.u_amp.u_memory.u_macro/wclk

``runs/signoff.csv`` gained 3.1's 16 figures, which equal R48's (setup
+150.4 ps, hold +12.9 ps, 22.370 mW, 3,070.2 um2 of cells, 126,008 um of
wire), and the figures of the other seven levels did not change. Every
crossing report, 3.1's among them, came out as committed. Sign-off's RTL
comparison left 215 of 6,642 compare points of 3.1 to its random cycles
(3.0 in the same run: 212).

The run took 78 min 23 s, 2 min 43 s more than R44's 75 min 40 s for 1.0 to
3.0, with CI running beside it for its first 15 minutes.

CI at 01dcd84 passed 38 steps in 15 min 12 s with R49 beside it, among
them 3.1's flow through global placement, its floorplan check, the rows
rule's failing case on 3.0's floorplan and the moved ``scan_en``, the
equivalence of its placed netlist and its early sign-off.

R50
===

Release 3.1 is commit 947c9eb, which adds R49's record, 3.1's rows of
``runs/signoff.csv`` and the 3.1 sections of the documents to the commit
that R49 built. R50 ran ``signoff run signoff/polar_tx_small_rows.toml
--release`` in R49's clone, brought to 947c9eb, with an empty home folder
(7 min 54 s):

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx_small_rows: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing open, the lock matched, and the recorded
figures were compared, 18 of 18 equal. The pending lists are empty. CI
(``.ci/run``) passed 38 steps on a clean clone of 947c9eb with an empty home
folder in 13 min 34 s, for its first 8 minutes beside R50.

Not run or not checked
======================

* R49 ran on one machine of this kind, as R44 did. The checksums were
  taken at 8 threads, and a build at another count is not expected to
  match.
* The arrangement trials (R47), the pin trial and 3.0's R41 trial are not
  part of ``make signoff``; they were run at the commits that R46 and R47
  name.

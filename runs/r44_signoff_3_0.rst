===============================================================
R44 and R45: recorded sign-off and release run of release 3.0
===============================================================

R44 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of d42a3f8, with an empty home folder, on 8 threads. It took
75 min 40 s and exited 0. For its first minutes a trial of the release run
on R43's layout ran beside it. R45 is the sign-off command with the release
bars on the 3.0 configuration, in R44's clone brought to the release
commit 729b24f, which changes documents only.

R44
===

The run rebuilt each release from nothing and checked it against its
hand-off checksums before it went on: 1.0, the 1.1 ECO, the 1.2 ECO and the
1.3 fix to ``eco/release_1.0.sha256`` to ``eco/release_1.3.sha256``, 2.0
and 2.1 from synthesis to ``eco/release_2.0.sha256`` and
``eco/release_2.1.sha256``, then 3.0 from synthesis to
``eco/release_3.0.sha256``. Every checksum matched, so the changes to shared
files for 3.0 (the SRAM derate's patterns in the constraints, the spare
plan's cluster for a domain that leads nowhere, the timing loads and the
layout picture reading the database's macros, the synthesis script's
settings hook, the floorplan check's 3.0 branch) left 1.0 to 2.1 as
released, and R42's 3.0 layout repeats from a clean clone.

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
     - ``SIGNOFF PASS``, 28 passed (frozen, antenna, rebuilt, levels,
       faults and record not applicable)
     - all passed (below)

For 3.0 the run also made the power table (22.390 mW over the workload and
23.118 mW with both delay lines served from memory, each within 23.5 mW),
proved the placed netlist EQUIVALENT to the 3.0 RTL, passed the
differential simulation's full form with 64 seeds (``make -j4``) and failed
both wrapper faults in the short and the full form, passed the power-up
test with the root gate's enable flop at 0 and at 1, and ran the clock
report (54 rules, the ten SRAM clock pins listed), SLVT share (5.3%), scan
shift through all eight chains, the four-state reset simulation, the
crossing report, the model check (none over sign-off, 62 checks within
their listed limits, 3.0's list), the spare report and its twin, the
floorplan and scan check at three stages with its five failing cases, the
gate sizes report against the 60 ps aim and 2.1's layout failing that aim.
The crossing reports of every level and ``runs/signoff.csv`` came out
unchanged: the 16 figures of 3.0 written by the run equal R43's.

::

    SIGNOFF PASS polar_tx_small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=17933 die_area_um2=9580.8 core_area_um2=8902 cell_area_um2=3051.4
             wire_length_um=1.278e+05 power_mw=22.39 period_ns=0.9042 setup_slack_ns=0.13351
             hold_slack_ns=0.012349 timed_endpoints=8882 ...
    power table: 22.390 and 23.118 mW, within 23.5 mW
    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off,
        31 within 10 ps below it and 62 within their listed limits
    PASS sram_clock_aim_func_SS: 10 SRAM clock pins within 60 ps as laid out,
        worst 57.6 ps at u_align.u_phase.u_memory.u_macro/wclk

The run took 75 min 40 s, 11 min more than R40's 64 min for 1.0 to 2.1.

R45
===

Release 3.0 is commit 729b24f, which adds R44's record and the 3.0 sections
of the release notes and README to the commit that R44 built. R45 ran
``signoff run signoff/polar_tx_small.toml --release`` in R44's clone,
brought to 729b24f, with an empty home folder (7 min 55 s):

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing open, the lock matched, and the recorded
figures were compared, 18 of 18 equal. The pending lists are empty. CI
(``.ci/run``) passed 33 steps on a clean clone of 729b24f with an empty home
folder in 11 min 46 s, beside R45.

Not run or not checked
======================

* R44 ran on one machine of this kind, as R40 did. The checksums were
  taken at 8 threads, and a build at another count is not expected to
  match.
* The model check's trace of shift SS ``pa`` setup and the IR table of
  R43 are not repeated here.

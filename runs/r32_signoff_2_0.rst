=============================================================
R32 and R33: recorded sign-off and release run of release 2.0
=============================================================

R32 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of bcd2cfc, with an empty home folder, on 8 threads. It took 51 min
57 s. R33 is the sign-off command with the release bars on the 2.0
configuration, on R32's layout.

R32
===

The run rebuilt each release from nothing and checked it against its
hand-off checksums before it went on: 1.0, the 1.1 ECO, the 1.2 ECO and the
1.3 fix to ``eco/release_1.0.sha256`` to ``eco/release_1.3.sha256``, then
2.0 from synthesis to ``eco/release_2.0.sha256``. The 2.0 checksums had been
taken from the working build of R31, so the layout repeats from a clean
clone. Each layout stage ran once.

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
     - ``SIGNOFF PASS``, 28 passed (frozen, antenna, rebuilt, levels, faults
       and record not applicable)
     - all passed: clock report (54 rules), SLVT share, scan shift through
       the 8 chains, reset simulation, crossing report, model check (93 port
       checks), spare report and its twin, floorplan and scan check at the
       floorplan, after global placement and placed, and its macro-gap case;
       the placed netlist's equivalence with the 1.3 RTL EQUIVALENT

``make signoff`` exited 0. ``runs/signoff.csv`` gained the 16 rows of
``polar_tx_compact``, and the rows of 1.0 to 1.3 came out unchanged, as did
the four crossing reports.

Figures of 2.0 from the sign-off run:

.. code-block:: text

   figures: bench_input_samples_per_9_cycles=2 bench_pa_codes_per_cycle=2
     synth_cells=17458 die_area_um2=11501 core_area_um2=10743 cell_area_um2=2976.9
     wire_length_um=1.1746e+05 power_mw=27.862 period_ns=0.9042
     setup_slack_ns=0.14053 hold_slack_ns=0.014025 timed_endpoints=8346
     exceptions=19 excepted_endpoints=284 max_delays_ns=11.808
   setup slack func SS / TT / FF: +140.5 / +265.8 / +307.1 ps
   hold slack func and shift SS / TT / FF: +30.8 / +23.2 / +14.0 ps
   IR drop 0.75% per rail; mutants 90% (control 100%); coverage 100% lines, 98.95% branches
   drc: 0 violations, 15,272 markers in the 13 rules that stock blocks break too

The clock report of 2.0 (SS, late derate): clk_tx insertion 332.2 ps in
func and 335.7 ps in shift (cap 350 ps), clk_half 334.4 and 337.9 ps,
clk_qtr 321.1 and 324.6 ps (cap 420 ps); skew clk_tx 16.6, clk_half 25.4,
clk_qtr 11.3, aclk 14.1 ps; the worst exchanging pair 20.4 ps; the worst
clock-path transition 76.9 ps. At FF the insertions are 188.0 to 194.7 ps.

The sign-off command's notes on 2.0 are those of 1.3: the mutant survivors
10, 18 and 19 of 1.3's testbench; 216 of 6,484 RTL compare points on random
cycles; estimates for the SRAM paths, the power and the IR drop.

CI on a clean clone of bcd2cfc with an empty home folder, side by side with
R32: 14 passed, 0 failed, in 10 min 42 s; on a clean clone of the release
commit 40e4d3e, 14 passed in 9 min 57 s.

R33
===

R33 ran ``signoff run signoff/polar_tx_compact.toml --release`` in R32's
clone, moved forward to the release commit 40e4d3e, which adds only
documents, records, the layout picture and R32's rows of
``runs/signoff.csv`` to bcd2cfc. It ended ``SIGNOFF PASS`` with 29 checks
passed, the record compared (18 of 18 items), and frozen, antenna, rebuilt,
levels and faults not applicable, in 6 min 50 s. Nothing was open, and no
pending list exists.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS polar_tx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

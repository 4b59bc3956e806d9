=============================================================
R36 to R38: recorded sign-off and release run of release 2.1
=============================================================

R36 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 21d0b81, with an empty home folder, on 8 threads. It took 56 min
42 s and exited 0. R37 is the same command from a clean clone of the release
commit, and R38 the sign-off command with the release bars on the 2.1
configuration, on R37's layout.

R36
===

The run rebuilt each release from nothing and checked it against its
hand-off checksums before it went on: 1.0, the 1.1 ECO, the 1.2 ECO and the
1.3 fix to ``eco/release_1.0.sha256`` to ``eco/release_1.3.sha256``, 2.0
from synthesis to ``eco/release_2.0.sha256``, then 2.1 from synthesis to
``eco/release_2.1.sha256``. Every checksum matched, so the changes to the
shared stage scripts (the clock tree's gate setting, the pin table, the
spare plan's flop count, the tie-stub mending, each off by default) left
1.0 to 2.0 as released, and the 2.1 layout of the working build (R35 E)
repeats from a clean clone. Each layout stage ran once.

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
     - ``SIGNOFF PASS``, 28 passed (frozen, antenna, rebuilt, levels,
       faults and record not applicable)
     - all passed (below)

For 2.1 the run also made the power table (22.393 mW over the workload and
23.121 mW with both delay lines served from memory, each within 23.5 mW) and
refused the cut power file, proved the placed netlist EQUIVALENT to the 2.1
RTL, passed the differential simulation's full form with ten seeds and
failed its packing fault, and ran the clock report (54 rules), SLVT share
(3.8%), scan shift through all eight chains, the four-state reset
simulation, the crossing report, the model check (none over sign-off, 60
checks within their listed limits), the spare report and its twin, the
floorplan and scan check with 2.1's figures and 2.0's floorplan and its
moved-pin case, and the gate sizes report. The crossing reports of 1.x and
2.0 came out unchanged, and 16 figures of 2.1 were written to
``runs/signoff.csv``; the rows of 1.0 to 2.0 did not change.

The line comparison (``make lp-diff-line``, ``make lp-diff-line-fails``) was
added after 21d0b81 and was run in R36's clone moved to 30d536a: no
difference over every delay on both lines with gaps in the line's input
valid, and its fault (a pointer that moves without a valid sample, which the
port-level simulation passes) failed it.

R37 and R38
===========

R37 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of the
release commit c61f1a4, with an empty home folder, on 8 threads: 56 min
52 s, exit 0. c61f1a4 adds to 21d0b81 the line comparison and the gate sizes
report's arrival column, which change no layout, and the documents. The
verdicts were R36's (1.0, 2.0 and 2.1 ``SIGNOFF PASS`` with 28 checks, 1.1,
1.2 and 1.3 with 29), every checksum matched, every own check, job and
simulation passed, the line comparison passed and failed its fault, and the
recorded figures came out equal, so ``runs/signoff.csv`` and the crossing
reports were unchanged in the clone.

R38 is ``signoff run signoff/polar_tx_low_power.toml --release`` in R37's
clone: ``SIGNOFF PASS``, 29 checks passed (frozen, antenna, rebuilt, levels
and faults not applicable), the goals 8 of 8 (power 22.393 mW against
23.5 mW among them), the record compared 18 of 18, nothing open, in 7 min
10 s.

CI (``.ci/run`` on a clean clone with an empty home folder) passed with 22
steps in 11 min 47 s at 21d0b81 beside R36, and with 24 steps in 11 min 11 s
at c61f1a4 beside R37.

Figures of 2.1
==============

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (R36)
     - 2.0 (R32)
   * - power over the workload, TT
     - 22.39 mW; 23.12 mW with both lines from memory
     - 27.86 mW
   * - setup, func SS / TT / FF
     - +136.8 / +241.6 / +281.5 ps
     - +140.5 / +265.8 / +307.1 ps
   * - hold, func SS / TT / FF
     - +38.3 / +23.4 / +13.0 ps
     - +30.8 / +23.2 / +14.0 ps
   * - setup, shift SS / TT / FF
     - +5.24 / +5.38 / +5.46 ns
     - +5.17 / +5.35 / +5.44 ns
   * - hold, shift SS / TT / FF
     - +38.3 / +17.7 / +8.0 ps
     - +30.8 / +23.2 / +14.0 ps
   * - hold buffers
     - 1,940
     - 1,538
   * - insertion with the late derate, func SS (shift SS)
     - clk_tx 314.0 (318.4), clk_half 320.8 (325.1), clk_qtr 314.1 (318.5) ps
     - clk_tx 332.2 (335.7), clk_half 334.4 (337.9), clk_qtr 321.1 (324.6) ps
   * - skew within a domain, SS
     - clk_tx 9.6, clk_half 37.7, clk_qtr 12.5, aclk 8.4 ps
     - clk_tx 16.6, clk_half 25.4, clk_qtr 11.3, aclk 14.1 ps
   * - worst exchanging pair, SS
     - 31.2 ps (clk_tx to clk_half)
     - 20.4 ps
   * - worst clock-path transition
     - 61.2 ps (``u_in.u_store.u_write_gate.u_icg/GCLK``, SS)
     - 76.9 ps
   * - IR drop per rail
     - 0.58%
     - 0.75%
   * - cell area, utilization with macros
     - 3,092.5 um2, 62.8%
     - 2,976.9 um2, 61.7%
   * - scan chains (flops)
     - aclk 232, clk_half 275 / 275 / 275 / 272, clk_qtr 234 / 233, clk_tx
       186
     - aclk 232, clk_half 251 / 251 / 251 / 250, clk_qtr 234 / 233, clk_tx
       186

The six register-file clock pins, from the gate sizes report (``make
lp-gate-sizes`` at 9f7658e, which adds the arrival column, run in R36's
clone on its layout; func, SS):

.. list-table::
   :header-rows: 1

   * - pin
     - gate (ICGx5)
     - transition
     - rise arrival
   * - ``u_align.u_amp.u_memory.u_macro/wclk``
     - ``u_align.u_amp.u_memory.u_write_gate.u_icg``
     - 45.2 ps
     - 310.8 ps
   * - ``u_align.u_amp.u_memory.u_macro/rclk``
     - ``u_align.u_amp.u_memory.u_read_gate.u_icg``
     - 45.2 ps
     - 310.7 ps
   * - ``u_align.u_phase.u_memory.u_macro/wclk``
     - ``u_align.u_phase.u_memory.u_write_gate.u_icg``
     - 45.2 ps
     - 311.2 ps
   * - ``u_align.u_phase.u_memory.u_macro/rclk``
     - ``u_align.u_phase.u_memory.u_read_gate.u_icg``
     - 45.2 ps
     - 311.2 ps
   * - ``u_in.u_store.u_macro/wclk``
     - ``u_in.u_store.u_write_gate.u_icg``
     - 46.5 ps
     - 314.1 ps
   * - ``u_in.u_store.u_macro/rclk``
     - ``u_in.u_store.u_read_gate.u_icg``
     - 46.2 ps
     - 313.9 ps

Power by unit and kind
======================

The table of 2.1 comes from R36's sign-off folder by ``make lp-power-table``
(``scripts/power_table.py``), as record R34's of 2.0 came from R32's. It adds
up to the run's figures within 0.0001 mW.

.. list-table::
   :header-rows: 1

   * - unit
     - SRAM clock pins
     - SRAM leakage, other pins
     - assumed per macro
     - clock tree
     - registers
     - logic
     - total
   * - ``u_in``
     - 0.646
     - 0.137
     - 2.000
     - 0.005
     - 0.101
     - 0.000
     - 2.889
   * - ``u_rsmp``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.187
     - 0.000
     - 0.187
   * - ``u_cordic``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.479
     - 0.000
     - 0.479
   * - ``u_align.u_amp``
     - 0.971
     - 0.139
     - 2.000
     - 0.007
     - 0.127
     - 0.000
     - 3.244
   * - ``u_align.u_phase``
     - 0.000
     - 0.129
     - 2.000
     - 0.001
     - 0.135
     - 0.000
     - 2.265
   * - ``u_phase``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.158
     - 0.000
     - 0.158
   * - ``u_interp``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.178
     - 0.000
     - 0.178
   * - ``u_dsm``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.408
     - 0.000
     - 0.408
   * - ``u_cap``
     - 0.019
     - 0.516
     - 8.000
     - 0.001
     - 0.004
     - 0.000
     - 8.539
   * - ``u_regs``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.172
     - 0.000
     - 0.173
   * - ``u_clkrst``
     - 0.000
     - 0.000
     - 0.000
     - 0.054
     - 0.034
     - 0.000
     - 0.088
   * - clock tree, top level
     - 0.000
     - 0.000
     - 0.000
     - 0.720
     - 0.000
     - 0.000
     - 0.720
   * - spares
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.024
     - 0.000
     - 0.024
   * - other top-level cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 3.042
     - 3.042
   * - total
     - 1.636
     - 0.920
     - 14.000
     - 0.788
     - 2.007
     - 3.042
     - 22.393

By kind, 2.1 against 2.0 (mW):

.. list-table::
   :header-rows: 1

   * - kind
     - 2.0 (R32)
     - 2.1 (R36)
     - change
   * - SRAM clock pins
     - 7.378
     - 1.636
     - -5.742
   * - SRAM leakage, other pins
     - 0.917
     - 0.920
     - +0.003
   * - assumed per macro
     - 14.000
     - 14.000
     - 0
   * - clock tree
     - 0.776
     - 0.788
     - +0.012
   * - registers
     - 1.887
     - 2.007
     - +0.120
   * - logic
     - 2.904
     - 3.042
     - +0.138
   * - total
     - 27.862
     - 22.393
     - -5.469

The amplitude line's pins now toggle at 3.61e8 per second each, a third of
2.0's 1.09e9, and draw 0.971 mW against 5.887 mW for both lines in 2.0. The
phase line's delay of 3 in the workload is served from the history, so its
pins do not toggle at all. The input store's pins draw 0.646 mW against
1.472 mW, its ports being clocked on 4 of 9 clk_qtr cycles. The packing's
history, pointers and lane registers add 0.12 mW of registers, and its
multiplexers, gates and 402 more hold buffers 0.14 mW of logic. With both
lines served from memory the phase line's pins would draw 3/4 of the
amplitude line's, 0.728 mW, for 23.121 mW in all.

Unchecked
=========

* The figure with both lines served from memory is derived from the
  workload run, not measured: no workload with a phase delay of 4 or more
  was run through the power check.
* The SRAM figures rest on the kit's typical-only views and the 2 mW per
  macro of the limits, and glitch power is left out.
* The whole logic of the flat netlist falls in one row of the table
  ("other top-level cells"), since its cells carry synthesis names.

==========================================
R34: power of release 2.0 by unit and kind
==========================================

Release 2.0 draws 27.86 mW over the sustained workload at TT, in mode func.
This record splits that figure by unit and by kind, as the baseline for
release 2.1. The input is the sign-off folder of run R32, the recorded
``make signoff`` from a clean clone of bcd2cfc, whose power check gave
``power_mw`` = 27.861870. That is the 27.8619 of the ``polar_tx_compact``
row in ``runs/signoff.csv``, which R32 wrote (``16 figures were written to
runs/signoff.csv``). The working build's own 2.0 sign-off folder is from an
earlier run, before bcd2cfc. Its per-instance power file and clock groups
are R32's byte for byte, and its power figures are equal.

The table is written by ``scripts/power_table.py`` from the folder's
per-instance power file, its clock and register groups, its macro Liberty
files and pin activity, and the configuration's 2 mW per macro. A unit is
an instance-name prefix. Each macro instance gives three kinds: the
internal power of its clock pins, its leakage together with the internal
power of its other pins and its output switching, and the 2 mW that the
limits assume. Every other cell is a register, a clock tree cell or logic,
as the sign-off command's power run grouped it.

.. code-block:: text

   python3 scripts/power_table.py build/signoff/polar_tx_compact --rst TABLE

Power by unit and kind
======================

All figures in mW, from R32.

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
     - 1.472
     - 0.136
     - 2.000
     - 0.000
     - 0.101
     - 0.000
     - 3.709
   * - ``u_rsmp``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.191
     - 0.000
     - 0.191
   * - ``u_cordic``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.468
     - 0.000
     - 0.468
   * - ``u_align.u_amp``
     - 2.944
     - 0.134
     - 2.000
     - 0.000
     - 0.083
     - 0.000
     - 5.160
   * - ``u_align.u_phase``
     - 2.944
     - 0.132
     - 2.000
     - 0.000
     - 0.081
     - 0.000
     - 5.156
   * - ``u_phase``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.157
     - 0.000
     - 0.157
   * - ``u_interp``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.177
     - 0.000
     - 0.177
   * - ``u_dsm``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.402
     - 0.000
     - 0.402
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
     - 0.171
     - 0.000
     - 0.172
   * - ``u_clkrst``
     - 0.000
     - 0.000
     - 0.000
     - 0.043
     - 0.033
     - 0.000
     - 0.076
   * - clock tree, top level
     - 0.000
     - 0.000
     - 0.000
     - 0.732
     - 0.000
     - 0.000
     - 0.732
   * - spares
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.020
     - 0.000
     - 0.020
   * - other top-level cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 2.904
     - 2.904
   * - total
     - 7.378
     - 0.917
     - 14.000
     - 0.776
     - 1.887
     - 2.904
     - 27.862

The table adds up to the command's figures within 0.01 mW: the total to
``power_mw``, the clock tree, registers and logic to ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw``, the three SRAM kinds
to ``macro_power_mw``, and the internal, switching and leakage sums of every
cell to their own figures. The macros' internal power also equals the sum
over their scalar pins of each pin's transition rate in the workload times
its Liberty energy (the power run charges nothing to bus pins). All
differences were below 0.0001 mW.

.. code-block:: text

   total                    27.8619  power_mw                 27.8619  -0.0000  ok
   SRAM, three kinds        22.2949  macro_power_mw           22.2949  -0.0000  ok
   SRAM internal             7.3840  pins: rate x energy       7.3840  -0.0000  ok

SRAM clock pins
===============

Of the design's own 13.86 mW (the total less the assumed 14 mW), 7.38 mW
(53%) is the clock pins of the SRAM macros, and 5.89 mW of that is the two
delay lines. The macros' other internal power is 0.006 mW, all of it the
input store's two enable pins at 0.013 pJ per edge.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - clock
     - clock pins
     - transitions per pin
     - clock-pin power
   * - ``u_in.u_store.u_macro``
     - fakeregfile_64x64
     - clk_qtr
     - ``rclk``, ``wclk``
     - 547.2 M/s
     - 1.472 mW
   * - ``u_align.u_amp.u_memory.u_macro``
     - fakeregfile_128x64
     - clk_half
     - ``rclk``, ``wclk``
     - 1,094.3 M/s
     - 2.944 mW
   * - ``u_align.u_phase.u_memory.u_macro``
     - fakeregfile_128x64
     - clk_half
     - ``rclk``, ``wclk``
     - 1,094.3 M/s
     - 2.944 mW
   * - ``u_cap.u_mem0.u_macro`` to ``u_mem3``
     - fakeram_256x64
     - clk_half, gated
     - ``clk``
     - 3.5 M/s
     - 0.0047 mW each

The energy per pin edge follows from the numbers. A delay line draws
2.9435 mW on two pins at 1.0943e9 transitions per second each, so each edge
costs 2.9435 mW / 2.1885e9 /s = 1.345 pJ, or 2.69 pJ per clock cycle and
pin. That is the value of every clock pin of the three masters in the kit's
Liberty views, the same for rising and falling edges and at any slew. The
views charge it on every edge, whether or not the port's enable is set, and
the wrappers clock both ports in every cycle of their domain. The
transition rate is 98.9% of twice the clock frequency, since the clocks run
for 98.9% of the 16.65 us workload. A register file's clock-pin power is
therefore set by its clock and not by its traffic. A delay line writes and
reads one 17-bit or 16-bit sample into a 64-bit word in every clk_half
cycle and pays the full 2.94 mW for it. The input store is written and read
on 4 of 9 clk_qtr cycles (its enables are set 43% of the time), so about
0.82 mW of its 1.47 mW buys no access. The capture memories sit behind
their clock gate, which let 29 clk_half cycles through in the workload, so
they draw 0.019 mW at their pins and otherwise only leakage.

Other kinds
===========

The seven macros leak 0.129 mW each (0.902 mW), and their read data
switches 0.009 mW. The clock tree takes 0.776 mW, of which 0.732 mW is the
tree's own buffers, the macro clock buffers and the two scan-mode clock
multiplexers at the top level, and 0.043 mW the root gates in
``u_clkrst``. The registers take 1.887 mW and the logic 2.904 mW.

Logic has no unit in the table. The synthesized netlist is flat, so every
logic cell carries a synthesis name (``_12345_``) or a name given by the
layout flow. Only registers, macros, clock gates and tie cells keep their
unit's prefix. The logic therefore lands in the row of other top-level
cells: 15,286 cells with synthesis names (2.296 mW), 1,182 repair buffers
(0.401 mW), 1,538 hold buffers (0.185 mW), 205 port buffers (0.022 mW), and
four buffers of the scan clock, which is no clock in mode func.

The script's second total, with both delay lines served from memory, is
meant for 2.1, whose packed lines access memory once per three or four
samples. In 2.0 both lines access memory in every cycle, so that total has
no meaning here and is not given.

Not checked
===========

The SRAM figures rest on the kit's register-file and RAM views, which are
typical only, and on the 2 mW per macro that the limits assume, so they are
estimates. The activity comes from a run without cell delays, so glitch
power is left out. The power check runs only TT, mode func and the
workload test. The split between registers, clock tree and logic is
the power run's own grouping, which the table follows and does not judge.
Logic is not split by unit, since that would need a walk of the netlist's
connections.

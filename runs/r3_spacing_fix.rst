========================================
R3: sign-off run after the spacing fix
========================================

R3 was ``make signoff`` from a clean build with the changes that R2 asked
for: the 0.072 um spacing between the back-to-back capture memories, the
``[[allow]]`` entry for the 22 unread AXI bits and the crossing entry for
the end of scan chain 0. These went into commit e4a8869 together with the
removal of the two pending rows that R3 showed to be stale. The testbench's
``scan_clock`` run was also in place, not yet committed.

The structure and crossing findings of R2 are gone. The verdict is still
FAIL, because the two pending rows written for R2's misses no longer
match a failure, and the sign-off command asks for such rows to be removed::

    FAIL  structure    7 of 8 items passed, 21 s
            fail pending/unread_input: nothing fails under the pending row polar_tx:structure:unread_input: remove the row
    FAIL  crossings    12 of 13 items passed, 44 s
            fail pending/unlisted/func: nothing fails under the pending row polar_tx:crossings:unlisted/func: remove the row
    OPEN  mutants      1 of 2 items passed, 234 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL polar_tx (not signed off): 25 passed; failed: structure, crossings; open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: none listed

The worst paths of the sign-off timing::

    setup/func/SS  pass  0.073447 ns (at least 0), u_cordic.g_iteration[10].g_register.y_stage[20]$_DFF_P_/QN to u_cordic.g_iteration[13].g_register.y_stage[17]$_DFF_P_/D
    hold/func/SS   pass  0.028963 ns (at least 0), u_clkrst.sequence_count[1]$_DFF_P_/QN to u_clkrst.div_count[0]$_DFF_P_/SI
    hold/func/FF   pass  0.010283 ns (at least 0), u_align.u_amp.bypass_early[5]$_DFF_P_/QN to u_interp.previous_product[8]$_DFF_P_/SI

Results
=======

The floorplan now places u_cap.u_mem1 and u_cap.u_mem2 0.094 um apart, and
the router ended with no marker. The structure check found no unlisted
unread input, and the crossings check found no unlisted crossing and
counted the listed chain end as one crossing. The mutant score was 25 of
30, still under the bar of 85%, and the surviving mutants are 7, 18, 19, 25
and 27.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup, func SS
     - +47.1 ps
     - +73.4 ps
   * - hold, func SS
     - +23.8 ps
     - +29.0 ps
   * - hold, func FF
     - +8.8 ps
     - +10.3 ps
   * - gap between u_cap.u_mem1 and u_cap.u_mem2
     - 0.04 um
     - 0.094 um
   * - router markers
     - 1
     - 0
   * - global routing overflow, first routes
     - 1,034 tracks
     - 1,074 tracks
   * - unlisted unread inputs
     - 22
     - 0
   * - unlisted crossings
     - 1
     - 0
   * - mutants caught
     - 22 of 30
     - 25 of 30
   * - clock latency (worst tree mean, SS)
     - 297.5 ps
     - 325.2 ps
   * - skew
     - 30.3 ps
     - 32.4 ps
   * - slew at register clock pins, TT
     - 24.2 ps
     - 24.1 ps
   * - skew at port registers
     - 20.9 ps
     - 19.9 ps
   * - static IR drop (estimate)
     - 1.09%
     - 1.09%
   * - placed cells
     - 19,978
     - 20,068
   * - cell area
     - 2,828.8 um2
     - 2,828.1 um2

The clock latency came out 28 ps higher than in R2 and stays under both
insertion caps. Both runs used the same netlist and outline.

The project's own checks were not yet listed for ``make signoff``, so that
step failed. They were run separately on the R3 layout afterwards, joined
``make signoff`` in d396fac, and passed: the clock report (insertion caps,
skew within each tree and between exchanging pairs, 50 rules in four modes
and corners), the SLVT share (4.2% of 20,068 cells), the scan shift
simulation of all eight chains, the four-state reset simulation and the
crossing report.

Still open
==========

The testbench must catch more mutants, and a whole run must be recorded with
``--record``. No whole run has yet been made with the pending rows removed
and the own checks in ``make signoff``. The DRC deck ran on 36 of the die's
150 windows, the LVS extracted no devices, and the SRAMs remain black boxes
with typical-only timing.

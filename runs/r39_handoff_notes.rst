============================================================================
R39 and R40: the 2.1 hand-off read again, power-up erratum, models, clocks
============================================================================

R39 reads release 2.1 as the top receives it and follows up three figures
that a top would question. It changes no layout, view, released RTL or
limit. The layouts are those of R37 (a clean clone of c61f1a4, every
release at its hand-off checksums), and the runs were made on 8 threads
from 28b3489 onwards. The timing sessions below were typed by hand into
the layout tool and into OpenROAD and are not committed. The power-up test,
the clock report and the model check are committed and run in ``make
signoff``.

Power-up with the root gate's enable flop at 0
==============================================

``tests/reset/power_up_tb.sv`` starts the RTL in four states, sets
``u_clkrst.root_enable`` before the first edge, holds ``tx_rst_n`` low from
power-up for eight edges (A to A+7) and checks every port after each edge
up to R+47. ``pa_*`` must be idle from A+3, ``dco_*`` by A+5. The divider
phase is unknown in four states until R+1, so ``dco_*`` are held only to the
latest edge that the specification allows.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``root_enable`` at power-up
     - result
   * - 2.1
     - 0
     - POWER-UP PASS, ``pa_*`` idle from A+3
   * - 2.1
     - 1
     - POWER-UP PASS, ``pa_*`` idle from A+3
   * - 1.3 (the function of 1.0 to 1.3.1 and 2.0)
     - 1
     - POWER-UP PASS, ``pa_*`` idle from A+3
   * - 1.3
     - 0
     - POWER-UP FAIL, ``pa_*`` idle only from A+4

::

    3.464 ns: pa_* not idle after edge A+3: pa_valid x pa_code xxx
    root_enable at power-up 0; pa_* idle from A+4, dco_* from A+4; checked to R+47
    ERROR: tests/reset/power_up_tb.sv:156: POWER-UP FAIL, 1 errors

``make power-up-erratum`` passes only when the 1.3 run at 1 passes and the
run at 0 fails on ``pa_*`` at A+3 alone. A random two-state start was tried
as well and did not serve: the random state often has the outputs at 0 or
transmission off already, so neither RTL failed, and the four-state start
was kept.

Timing models at the output checks
==================================

The sign-off path of ``pa_code[6]`` in func at SS was timed again in
OpenROAD with the sign-off run's database, parasitics and libraries, and it
gave sign-off's slack exactly (363.22 ps). The model check's top was timed
in the layout tool with the 2.1 model, as the check does. A third session in
the layout tool timed the block with the views' parasitics, once with the
derates and once without.

.. list-table::
   :header-rows: 1

   * - ps
     - sign-off, OpenROAD
     - block, layout tool, derated
     - block, layout tool, no derate
     - top with the model
   * - ``clk_tx`` port driver
     - 24.82
     - 24.65
     - 23.48
     - 23.50
   * - port to ``pa_code[6]``
     - 430.96
     - 436.27
     - 415.49
     - 423.21 (arc, with the 8 ps guard)
   * - capturing clock after the edge
     - 301.90 (late, ``u_dsm.error2_sum[1]``)
     - 296.60 (early and reconvergence credit)
     -
     - 275.00 (the mean, from sign-off)
   * - slack
     - 363.22
     - 352.79
     - 365.72
     - 345.38

The early and late arrivals at the reference register are 248.10 and
301.90 ps in sign-off, and its mean of 275.00 ps is the neighbour's latency
in the model check. The model reads 17.84 ps less at this port: 26.90 ps on
the capturing side, 20.78 ps back for the derate that the arc leaves out,
5.31 ps for the layout tool's slower path (1.75 ps of it in extraction,
434.52 ps with sign-off's parasitics), 1.32 ps back at the driver, 0.28 ps
back in the arc's table, and the 8 ps guard. The group's worst, 17.97 ps,
is at another ``pa`` port. On 2.0 ``pa_code[2]`` (falling) gave 324.54 ps
in sign-off and 307.55 ps with the model, 16.99 ps apart: 29.71 ps on the
capturing side, 23.12 ps of derate, 3.71 ps of layout tool, 1.35 ps of
driver, 0.03 ps of table and the guard.

The released 2.1 views read 10.8 to 17.97 ps below sign-off at the seven
output checks at SS (pa, dco and s_axi_out setup in both modes, scan_out
hold in shift) in R37, the same as the working build of R35's layout E.
R35's 19.3 to 20.3 ps are not those of the released layout. The model check
of 2.1 now reads 2.0's list, and passed on the 2.1 views of the working
build, whose layout has the release checksums:

::

    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off,
    33 within 10 ps below it and 60 within their listed limits

No view changed, so there is no release 2.1.1.

Transitions at the register-file clock pins
===========================================

The layout tool's delay calculation at func SS, on the input store's write
gate (ICGx5) and its net of 0.47 fF wire to ``u_in.u_store.u_macro/wclk``
(25 fF):

::

    CLK ^ -> GCLK ^   Pi model C2=0.111 Rpi=0.156 C1=25.359, Ceff=23.122
    Table value = 53.126   Slew = 53.126   Driver waveform slew = 61.247

    u_in.u_store.u_write_gate.u_icg/GCLK   rise 61.25 fall 47.71
    u_in.u_store.u_macro/wclk              rise 46.54 fall 36.55

The same session with a copy of the SRAM library whose slew thresholds were
set to 10% and 90% read ``wclk`` at 62.05 ps rising, so the 15 ps is the
library's 20% to 80% thresholds and not a second edge, corner or
calculation. The clock report and the gate sizes report now scale each pin
by its library's thresholds. Before and after on R37's layouts, SRAM rows
at func SS:

.. list-table::
   :header-rows: 1

   * - release
     - SRAM pins before, ps
     - after, ps
     - worst tree pin after
   * - 1.0, 1.1
     - 121.9 (phase line)
     - 162.5
     - 162.5, the phase line's ``wclk`` (no limit in 1.0 and 1.1)
   * - 1.2, 1.3
     - 39.6 (delay lines), 56.8 (input store)
     - 52.9, 75.8
     - 81.6, ``clkbuf_0_clk_tx/A``, unchanged
   * - 2.0
     - 39.6, 40.5
     - 52.8, 54.0
     - 76.8, ``u_clkrst.u_gate_qtr.u_icg/CLK``, unchanged
   * - 2.1
     - 45.2 (delay lines), 46.5 (input store)
     - 60.3, 62.0
     - 62.0, ``u_in.u_store.u_macro/wclk`` (was 61.2 at its gate)

Every clock report passed again (50 rules on 1.0 and 1.1, 54 on 1.2 to
2.1). The 1.0 case under 1.2's limit now names three pins over it, the
phase line's two SRAM pins ahead of its buffer. The new case, a 55 ps limit on the divided
clocks on the 2.1 layout, counts both input-store SRAM pins over it with
the new report and neither with the old one:

::

    new  sram      clk_qtr        2     62.0      55      2  u_in.u_store.u_macro/wclk
    old  sram      clk_qtr        2     46.5      55      0  u_in.u_store.u_macro/wclk

``make lp-gate-sizes`` in the new scale:

::

    gate sizes: fakeregfile_128x64, ICGx5 in the layout 60.3 ps, smallest ICG within 60 ps at every pin ICGx5p33DC (54.7 ps), ICGx8DC 38.9 ps
    gate sizes: fakeregfile_64x64, ICGx5 in the layout 62.0 ps, smallest ICG within 60 ps at every pin ICGx5p33DC (56.4 ps), ICGx8DC 40.7 ps

The 60 ps aim of 1.2's SRAM clock buffers and 2.1's gates was met on the
SRAM model's reading only. Between 10% and 90% the input store's pins of
1.2 and 1.3 miss it by 15.8 ps, and 2.1's six pins by 0.2 to 2.0 ps. The
limit of 100 ps holds everywhere, and no layout changed.

R40: clean make signoff
=======================

R40 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
8269eae (the head of main then, with every change of R39) with an empty
home folder, on 8 threads. CI ran beside it for its first 12 minutes. It
exited 0 after 64 min 0 s.

::

    SIGNOFF PASS polar_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_tx_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off,
    33 within 10 ps below it and 60 within their listed limits (build/own_checks_low_power/model_check.txt)
    power table: 22.393 and 23.121 mW, within 23.5 mW

Each release matched its hand-off checksums (``eco/release_1.0.sha256`` to
``eco/release_2.1.sha256``). Every clock report passed in the new scale,
every own check and failing case passed, including the new 55 ps case on
2.1, the equivalence jobs were EQUIVALENT and the 1.3 twin NOT-EQUIVALENT,
the full differential simulation passed with 10 seeds, and the power-up
runs gave the lines above. ``runs/signoff.csv`` and the crossing reports
came out unchanged, so the recorded figures equal R37's. CI on a clean clone
of 395a698 passed 26 steps in 11 min 55 s beside R40, and on a clean clone
of b13726d, alone, in 12 min 4 s.

Not done
========

* The OpenROAD and layout tool sessions of the model trace are not
  committed, since the trace is a one-off reading. The figures above are
  their output.
* Only ``pa_code[6]`` (2.1) and ``pa_code[2]`` (2.0) were traced path by
  path. The other output checks at SS were compared as model check rows.
* The power-up test runs on the RTL, not on a netlist.

=============================
R2: first whole sign-off run
=============================

R2 was ``make signoff`` from a clean checkout at commit d8c25b1, the first
run to build the clock tree, routing, ECO, GDS and hand-off views, and the
first whole sign-off run. Timing, clocks, IR drop, DRC and LVS passed. The
run failed on three checks, and the mutant score was open::

    FAIL  structure    5 of 6 items passed, 24 s
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 17 more
    FAIL  crossings    10 of 11 items passed, 81 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.s_axi_rdata[24] (aclk) to scan_out[0] (clk_tx).
    OPEN  mutants      1 of 2 items passed, 262 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for polar_tx: run once with --record, and commit it
    SIGNOFF FAIL polar_tx (not signed off): 25 passed; failed: structure, crossings, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths, as ``make slack`` reported them on the same layout::

    setup/func/SS  pass  0.047126 ns (at least 0), u_cordic.g_iteration[1].g_register.x_stage[2]$_DFF_P_/QN to u_cordic.g_iteration[4].g_register.x_stage[20]$_DFF_P_/D
    hold/func/SS   pass  0.023845 ns (at least 0), u_cordic.g_iteration[1].g_register.x_stage[4]$_DFF_P_/QN to u_cap.rd_data[6]$_DFFE_PP_/SI
    hold/func/FF   pass  0.008827 ns (at least 0), u_cordic.g_iteration[1].g_register.x_stage[4]$_DFF_P_/QN to u_cap.rd_data[6]$_DFFE_PP_/SI

Causes and fixes
================

The 22 unread inputs are the byte offset of both addresses
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``), the upper half of the write
data and the upper two strobes. Addresses are word aligned and every
register field lies in the low 16 bits, so the design never reads them. The
fix lists them under ``[[allow]]`` in the sign-off configuration with that
reason.

The unlisted crossing is the end of scan chain 0, which is stitched through
aclk flops and ends at ``u_regs.s_axi_rdata[24]``, while the functional
constraints time every ``scan_out`` against clk_tx. In functional mode
``scan_en`` is 0 and only the tester reads ``scan_out``, in shift mode. The
fix is a crossing entry with that reason.

The record needs a whole run made with ``--record`` and committed. The
mutant score needs a better testbench. Both stayed open and went into the
pending list.

The router left one marker, a metal spacing on M4 between
``u_cap.u_mem1`` and ``u_cap.u_mem2``, which stood back to back 0.04 um
apart. Their full M4 obstructions need 0.072 um. The sign-off DRC deck did
not see it, because it takes the macros as black boxes. The fix adds the
0.072 um to the capture row in the floorplan.

Earlier in the same work a trial route of this database without the M5
blockage over the macro pin columns ended with 221 violations, all on M4
where the router dropped onto the macro pins from M5 into their supply
stripes. The blockage went into d8c25b1, and with it the router left only
the marker above.

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func SS
     - hold, func SS
     - hold, func FF
   * - after the clock tree (estimate)
     - +27.1 ps
     - +31.9 ps
     - +12.1 ps
   * - routed and extracted (flow)
     - +33.4 ps
     - +24.6 ps
     - +9.0 ps
   * - sign-off
     - +47.1 ps
     - +23.8 ps
     - +8.8 ps

Global routing overflowed on 1,034 tracks in its first routes and ended at 0
overflow with 13.8% usage. The layout held 19,978 placed cells of
2,828.8 um2 in the 11,328 um2 core (57.3% with the macros), about 1,240 of
them hold buffers (697 after the tree, 540 on the global routes). The
sign-off run measured 297.5 ps of clock latency, 30.3 ps of skew, 24.2 ps
of slew at the register clock pins, 20.9 ps of skew at the port registers
and 1.09% of static IR drop (an estimate).

A second clean run, with the four misses entered in the pending list and a
``scan_clock`` run added to the testbench, ended ``SIGNOFF OPEN`` with the
same layout figures and 25 of 30 mutants caught.

Not checked
===========

No project check of its own was listed for ``make signoff``, so the
insertion caps, the skew between exchanging pairs, the SLVT share, the scan
shift and the reset simulation were not measured in R2. The DRC deck ran on
36 of the die's 150 windows.

==================================
R21: first layout of release 1.3
==================================

The 1.3 fix was built on the 1.2 database of R19 and R20 (checked against
``eco/release_1.2.sha256``) by ``flow/metal_fix.tcl`` with the patch table
of cb059bc, and judged by its own log, the clock sink comparison, the
touched-paths report, the project's own checks and one whole sign-off run
of ``signoff/polar_tx_metal.toml`` before the 1.3 testbench existed.

The stage
=========

The first stage run stopped after the route, at the check for M1 wire on
the patch's nets, on a call that the database's wire object lacks; the
check now walks the wire's shapes. The second run passed, and a third,
which writes the patched netlist without taps and fill, gave the same DEF
byte for byte::

    metal: 13 spares used, 39 nets of the patch: 13 new, 27 routed again, 12 with branches added
    metal: routed with 25602 nets held: 0 violations
    metal: antenna violations: 0
    metal: cells added 0, removed 0, resized 0, moved 0; nets rerouted 39 of 39 in the patch, other nets moved 0

(The "routed again" count of the log includes the new nets whose driver
was connected; the implementation notes split the 39 nets by kind.)

The route took under a minute on 8 threads. The clock sink comparison
passed every part, with 1,927 sinks of 1.2, none lost or new, and the
largest change 0.50 ps at SS and 0.30 ps at FF. The router warned of 15
places where the spacing of the clock nets' non-default rule is not kept
beside fixed wires; sign-off's DRC, which judges the kit's own spacing,
passed.

Sign-off before the testbench
=============================

::

    FAIL  frozen       12 of 13 items passed
        fail listed: 3 frozen.except names that match no change: _21315_, eco11__02716_, net38
    FAIL  bench        11 of 17 items passed
    FAIL  gatesim      14 of 24 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF FAIL polar_tx_metal (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, frozen, power, ir, goals, record

The first frozen run, with no except list, failed layer/M1 on 36 nets, each
for a new V1 via (H1). The list then named all 39 nets of the patch, and
three of them, which only gain branches, took no new V1 via and matched no
change; the list now names the 36. The bench and gate-level runs, and the
power, IR and throughput figures that rest on the workload run, failed
because the 1.1 testbench expects ID 0x50540002 and the netlist reads
0x50540003, which also shows the ID bit of the fix at gate level. The RTL
comparison of the fixed layout's netlist with the patched RTL passed, with
226 of 6,484 compare points resting on 20,000 random cycles, as in 1.2.
Equivalence with files.synth, crossings (with the chain end's entry naming
``spare_c03_flop2``), timing, DRC and LVS passed. Setup slack at SS was
+137.0 ps as in 1.2, and hold at FF +10.2 ps (1.2: +13.6 ps), on the new
link at the aclk chain's end.

Own checks
==========

``make metal-own-checks`` passed every check and twin on the 1.3 layout:
the clock report with the transition limit (54 rules), the SLVT share
(5.8%), the scan shift simulation (chain 0 is 232 flops, from
``u_regs.held_phase_gain[3]`` to ``spare_c03_flop2``), the reset
simulation, the crossing report, the model check (93 port checks), the GDS
comparison (12 layers changed, V1 to V6 and M2 to M7) and the spare-cell
report's fix mode (16 rules, 13 spares used, 558 free).

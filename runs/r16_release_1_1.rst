===========================
R16: release run of 1.1
===========================

R16 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the
release commit 23e32e2, which adds to R15's commit only the two strobe
checks of the testbench, documents and the R15 record. The build took
18 min 45 s on 8 threads. It rebuilt release 1.0, checked it against the
handed-off checksums, applied the ECO, and gave R15's layouts again, so the
record check compared all recorded figures of both::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0)

The release bars held with nothing open for both (report.json: release
true, nothing left unrun). The ECO's bench, with the strobe checks, caught
27 of 30 mutants and 20 of 20 in control logic, with 100% of lines and
98.9% of branches. The own checks passed on both layouts, and every twin
failed as it must::

    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off (1.0)
    model check: PASS, 93 port checks in 6 modes and corners, none over sign-off (1.1)
    model check: FAIL, 1 misses, first func TT tx_rst_n setup: the model reads 14.9 ps more slack than sign-off

Both crossing reports that the run rebuilt equal the committed ones. The
hand-off views of release 1.1 are the ones this run wrote in
``build/polar_tx_eco/handoff/``.

Not checked by R16, as in R15: everything the integration notes list under
What the sign-off did not check, and a gate-level run of the project's own
reset simulation with a nonzero offset.

===========================
R9: release run of 1.0
===========================

R9 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the
release commit 036f144, which adds only documents and records to R8's
commit. The build took 8 min 8 s on 8 threads and gave R8's layout again,
figure for figure, so the record check compared all of R8's figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS polar_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars held with nothing open (report.json: release true, nothing
left unrun). The project's own checks passed again after it, and the reset
simulation ran its four resets, one at each divider phase::

    clock report: PASS, 50 rules in 4 modes and corners
    slvt share: PASS, 5.5% of 20948 cells, cap 35%
    SCAN PASS
    RESET PASS
    crossing report: PASS, 9 groups in 4 modes and corners
    model check: PASS, 62 port checks in 4 modes and corners, 32 within 10 ps of sign-off and 30 within their listed limits

The crossing report that the run rebuilt equals the committed one. The
hand-off views of release 1.0 are the ones this run wrote.

Not checked by R9, as in R8: the TT timing models (written, not timed by
the model check), and everything the integration notes list under What the
sign-off did not check.

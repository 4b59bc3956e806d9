=======================
R20: release run of 1.2
=======================

R20 ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the
release commit 1baac40, with an empty HOME, in 22 min 42 s. It rebuilt 1.0
and 1.1 to their hand-off checksums and 1.2 to the layout of R18 and R19
(the same DEF checksum), and passed the release bars with the records
compared and nothing open::

    SIGNOFF PASS polar_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_tx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_tx_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed 18 of 18 items against ``runs/signoff.csv``. The
equivalence job proved the 1.1 ECO's netlist against the patched RTL, both
clock sink comparisons passed, and every own check and twin passed on its
layout, the spare-cell report (14 rules, 27 clusters) and the clock report
with the transition limit (54 rules) on 1.2. The pending list is empty.

CI (``.ci/run`` on a clean clone of 1baac40, empty HOME) passed its seven
steps in 4 min 38 s.

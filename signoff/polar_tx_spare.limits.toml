# Limits of the spare-cell base: exactly those of the released block.
include = "signoff/polar_tx.limits.toml"

# Limits of the frequency offset change: exactly those of the released block.
include = "signoff/polar_tx.limits.toml"

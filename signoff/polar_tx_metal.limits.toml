# Limits of the transfer hold fix in metal: exactly those of the released block.
include = "signoff/polar_tx.limits.toml"

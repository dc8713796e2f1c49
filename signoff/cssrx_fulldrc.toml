# The kit's whole DRC on the final layout of release 1.3: the extra rules and the density
# rules (run with --only drc); otherwise the same as signoff/cssrx_eco.toml
include = ["signoff/cssrx.common.toml", "signoff/cssrx_eco.common.toml"]

[decks]
extra_rules = true
density = true

# The kit's whole DRC on the final layout: the extra rules and the density rules (run with
# --only drc); otherwise the same as signoff/cssrx.toml
include = ["signoff/cssrx.common.toml", "signoff/cssrx.design.toml"]

[decks]
extra_rules = true
density = true

# The kit's whole DRC deck on the final layout: main rules, extra rules and density.
# Run with: signoff run signoff/vtu_drc_full.toml --only drc --out build/signoff/drc_full
include = ["signoff/vtu.limits.toml", "signoff/power_sources.toml", "signoff/vtu_common.toml"]

[decks]
extra_rules = true
density = true

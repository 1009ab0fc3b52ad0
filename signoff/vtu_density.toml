# The kit's main rules and density rules on the final layout with its fill, without the extra
# rules, so that the density part of the whole deck can run beside a sign-off run.
# Run with: signoff run signoff/vtu_density.toml --only drc --out build/signoff/density
include = ["signoff/vtu.limits.toml", "signoff/power_sources.toml", "signoff/vtu_common.toml"]

[decks]
extra_rules = false
density = true

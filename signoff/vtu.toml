include = ["signoff/vtu.limits.toml", "signoff/power_sources.toml", "signoff/vtu_common.toml"]

# The extra rules of the kit's deck are left out of the main run, as a release run of over
# 10,000 cells leaves them out; signoff/vtu_drc_full.toml runs them on the same layout.
# Density is judged after fill.
[decks]
extra_rules = false
density = true

# the activity for power and drop
[power]
workload = "test=workload,seed=1"

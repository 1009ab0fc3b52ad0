# Power with both pipelines idle, beside the workload figure of the main run.
# Run with: signoff run signoff/vtu_idle.toml --only power --out build/signoff/power_idle
include = ["signoff/vtu.limits.toml", "signoff/power_sources.toml", "signoff/vtu_common.toml"]

[decks]
extra_rules = false

# The window is the idle stretch that the run prints, after the tables are written and
# lookups enabled, so that programming traffic is left out.
[power]
workload = "test=idle,seed=11"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

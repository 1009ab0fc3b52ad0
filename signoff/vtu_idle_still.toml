# Power with both pipelines idle and the key buses held still, as the parser leaves them.
# Run with: signoff run signoff/vtu_idle_still.toml --only power --out build/signoff/power_idle_still
include = ["signoff/vtu.limits.toml", "signoff/power_sources.toml", "signoff/vtu_common.toml"]

[decks]
extra_rules = false

# Same run and window as vtu_idle.toml, but an empty slot keeps the last key on the bus.
# The run is given as plusargs because design.json's bench list does not hold it, and a
# run's name is taken only from that list.
[power]
workload = "+test=idle_still +seed=11"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

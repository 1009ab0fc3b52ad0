include = ["signoff/vtu.limits.toml", "signoff/power_sources.toml", "signoff/vtu_common.toml"]

# The extra rules of the kit's deck are left out of the main run, as a release run of over
# 10,000 cells leaves them out. Density is left out too, because TopMetal2 is the chip's
# layer and its rule (TM2.c) cannot be met inside the block (signoff/pending), and because
# the density part adds about 45 minutes. signoff/vtu_drc_full.toml runs both on the same
# layout.
[decks]
extra_rules = false

# hand-off views for the chip, committed and made again by make views
[[rebuilt]]
committed = "views/vtu.lef"
built = "build/views/vtu.lef"

[[rebuilt]]
committed = "views/vtu_slow_1p08V_125C.lib"
built = "build/views/vtu_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/vtu_typ_1p20V_25C.lib"
built = "build/views/vtu_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/vtu_fast_1p32V_m40C.lib"
built = "build/views/vtu_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/vtu_func.sdc"
built = "build/views/vtu_func.sdc"

[[rebuilt]]
committed = "views/vtu_shift.sdc"
built = "build/views/vtu_shift.sdc"

[[rebuilt]]
committed = "views/vtu_capture.sdc"
built = "build/views/vtu_capture.sdc"

# the activity for power and drop
[power]
workload = "test=workload,seed=1"

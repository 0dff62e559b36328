# Sign-off of the 140 MHz part on the layout of the 160 MHz grade
include = ["signoff/rngcorr.limits.toml", "signoff/rngcorr_common.toml", "signoff/rngcorr_feed_points.toml"]
design = "design.json"

# The functional SDC takes clk_core's period, and every bound derived from it, from CORE_PERIOD_NS
[[mode]]
name = "func"
sdc = ["constraints/rngcorr_func.sdc"]
vars = { CORE_PERIOD_NS = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/rngcorr_shift.sdc"]
vars = { CORE_PERIOD_NS = "7.14" }

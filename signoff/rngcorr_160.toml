# Sign-off of the 160 MHz grade, the period that the layout is built for
include = ["signoff/rngcorr_160.limits.toml", "signoff/rngcorr_common.toml", "signoff/rngcorr_feed_points.toml"]
design = "design_160.json"

# The functional SDC takes clk_core's period, and every bound derived from it, from CORE_PERIOD_NS
[[mode]]
name = "func"
sdc = ["constraints/rngcorr_func.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/rngcorr_shift.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

# ===========================================================================
# peebles_hist.toml : sign-off of peebles_hist at 108 MHz
# ===========================================================================

include = ["signoff/peebles_hist.limits.toml", "signoff/peebles_hist_common.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# The layout is built at 8.0 ns and timed here with the 108 MHz core clock.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "9.259" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# The SRAM ports are clocked only when enabled. The figure rests on the
# SRAM's typical-only model and the 5 mW that the limits add to each macro,
# so it is an estimate.
[[goal]]
figure = "power_mw"
max    = 105

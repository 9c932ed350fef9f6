# ===========================================================================
# peebles_hist_125.toml : sign-off of peebles_hist at 125 MHz
# ===========================================================================

include = ["signoff/peebles_hist_125.limits.toml", "signoff/peebles_hist_common.toml"]
design  = "design_125.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# The clock network and the flops draw in proportion to the core clock, the
# gated SRAM ports in proportion to the events. The figure rests on the
# SRAM's typical-only model, so it is an estimate.
[[goal]]
figure = "power_mw"
max    = 110

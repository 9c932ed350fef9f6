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

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# The design's bench is full at twelve runs, so the 8.0 ns ring case runs here.
[[extra_bench]]
top       = "peebles_hist_tb"
files     = ["tb/sram_probe_pkg.sv", "tb/sram_model.sv", "tb/peebles_hist_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=ring +cases=tests/cases_125"]

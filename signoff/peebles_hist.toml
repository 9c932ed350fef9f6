# ===========================================================================
# peebles_hist.toml : sign-off configuration of peebles_hist
# ===========================================================================

include  = "signoff/peebles_hist.limits.toml"
design   = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/peebles_hist/synth/synth.v"
def   = "build/peebles_hist/place/placed.def"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The bench's own model of the SRAM keeps the kit model's timing and reports
# port activity to the bench, which measures the event latency from it.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------------------

# Scan ports are timed against their chain's clock at the 40 ns shift period.
[[timing.port]]
name     = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 4.2]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name     = ["lane*_rxd*"]
modes    = ["shift"]
input_ns = [0.0, 6.4]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every input is driven by a 4x buffer and every output loads 10 fF.
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

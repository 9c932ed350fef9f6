# ===========================================================================
# handoff.tcl : abstract, netlist and parasitics of the final layout
# ===========================================================================

set handoff_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)

read_db $::env(FINAL_DB)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Signals fill met1 to met4 and the power straps cover met5, so every layer
# is blocked over the whole outline rather than shape by shape, which keeps
# the abstract small and leaves the chip nothing to route across the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $handoff_dir/$design.v

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------

foreach {corner rules} $::env(HANDOFF_RCX_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $handoff_dir/${design}_$corner.spef
}

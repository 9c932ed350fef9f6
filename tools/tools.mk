# ===========================================================================
# tools.mk : tool names and command lines
# ===========================================================================

SYNTHESIS   := gatesyn
PNR         := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

TOOLS_DIR   := tools

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The script reads its inputs from the environment that the Makefile exports.
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
RUN_SYNTH     = $(SYNTHESIS) $(SYNTH_SCRIPT)

# $(call run_reference,NETLIST,FINDINGS) writes the RTL as a reference netlist
# for the equivalence check, and what the check should know of it.
run_reference = $(SYNTHESIS) ref --top $(DESIGN) --threads $(THREADS) \
                $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
                $(foreach folder,$(RTL_INCLUDE),-I $(folder)) \
                -o $(1) --findings $(2) $(RTL_FILES)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

RUN_PNR = $(PNR) -exit -no_splash -threads $(THREADS)

# The routed design is streamed by the place-and-route tool's own writer.
GDS_SCRIPT := $(TOOLS_DIR)/gds.tcl

# Options of the tool's own that the flow adds to OpenROAD commands. The
# tree builder bounds skew only when told, and repair leaves the nets of
# ports under case analysis (scan_en, scan_mode) unbuffered unless asked.
CTS_ARGS           = -max_skew $(CTS_MAX_SKEW) -clone_clock_gates
REPAIR_DESIGN_ARGS = -case_ports
export CTS_ARGS REPAIR_DESIGN_ARGS

# Per-net routing rules (layer ranges, length bounds) are the tool's own
# commands, wrapped in procs that the flow's scripts call.
NET_RULES_TCL := $(TOOLS_DIR)/net_rules.tcl
export NET_RULES_TCL

# Hold repair pads only the ends that miss the margin. Without the option
# every run of it also pads ends that narrowly meet the margin.
HOLD_REPAIR_ARGS = -hold_missed_only
export HOLD_REPAIR_ARGS

# The ECO on the routed design balances the trees again with the tool's own
# command, on extracted wires, to the same skew bound as the tree builder.
CLOCK_ECO_TCL     := $(TOOLS_DIR)/clock_eco.tcl
CLOCK_REPAIR_ARGS  = -max_skew $(CTS_MAX_SKEW)
export CLOCK_ECO_TCL CLOCK_REPAIR_ARGS

# The router's own check of the whole design, once the ECOs and the fill
# are in.
ROUTE_CHECK_TCL := $(TOOLS_DIR)/route_check.tcl
export ROUTE_CHECK_TCL

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# Parasitics of the routed layout come from OpenROAD's extraction, as the
# sign-off command extracts them, in one session a corner. The place-and-route
# tool's own extraction reads about 20% more capacitance on a typical net.
RUN_EXTRACT = $(OPENROAD) -exit -no_splash -threads 1
export RUN_EXTRACT

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIVALENCE_JOB := $(TOOLS_DIR)/equivalence_job.py
RUN_EQUIVALENCE  = $(EQUIVALENCE) --config

# $(call compare_netlists,FOLDER,GOLDEN,CANDIDATE,LIBS,CLOCKS) compares two
# netlists register by register in FOLDER, with their inputs one level
# below, and lists in cones.txt the points that differ and the registers
# that only one netlist has. A difference is the expected outcome.
define compare_netlists
cd $$(realpath $(1)) && $(EQUIVALENCE) $(2) $(3) --top $(DESIGN) $(foreach lib,$(4),--lib $(lib)) --paired \
    $(foreach clock,$(5),--clock $(clock)) --const scan_en=0 --report report.json --threads $(THREADS) \
    --wall 900 > compare.log 2>&1 ; status=$$? ; \
    grep -e "points that differ" -e "registers without partner" compare.log > cones.txt ; \
    cat cones.txt ; [ -s cones.txt ] && { [ $$status -eq 1 ] || [ $$status -eq 2 ] ; }
endef

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

RUN_SIMULATION = $(SIMULATOR) sim

# Builds with Verilator's options and plusargs
RUN_VERILATE = $(SIMULATOR) verilate

# $(call run_four_state_simulation,TOPS) takes the design files, defines and
# plusargs behind it. Files without a timescale take 1 ns units.
run_four_state_simulation = $(RUN_SIMULATION) --threads $(THREADS) --build-threads $(THREADS) \
                            --timescale 1ns/1ps $(foreach top,$(1),--top $(top))

# Timed netlist simulation with SDF
include $(TOOLS_DIR)/timed_sim.mk

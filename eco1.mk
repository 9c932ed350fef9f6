# ===========================================================================
# eco1.mk : release 1.1 by a metal-only ECO on release 1.0
# ===========================================================================

ECO1_NAME    := $(DESIGN)_eco1
ECO1_DIR     := build/$(ECO1_NAME)
ECO1_STAGING := $(ECO1_DIR)/staging
ECO1_SOURCE  := $(ECO1_DIR)/source
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco1_source eco1_bench

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The copy holds every file of the checkout with the patches applied. It is
# built in a staging folder and synchronized by content, so that a stage of
# the copy reruns only where a patched file changed.
ECO1_COPY_FILES = git ls-files --cached --others --exclude-standard | grep -v -e '^runs/' -e '^build'

eco1_source: $(ECO1_DIR)/design.json

$(ECO1_DIR)/design.json: FORCE
	@rm -rf $(ECO1_STAGING) && mkdir -p $(ECO1_STAGING) $(ECO1_SOURCE)
	@$(ECO1_COPY_FILES) | tar -cf - -T - | tar -xf - -C $(ECO1_STAGING)
	@for patch in $(ECO1_PATCHES) ; do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_STAGING) < $$patch || \
	        { echo "eco1: $$patch does not apply" ; exit 1 ; } ; \
	done
	@$(ECO1_SOURCE_STEPS)
	@rsync -rlc --delete --exclude /build $(ECO1_STAGING)/ $(ECO1_SOURCE)/
	@rm -rf $(ECO1_STAGING)
	@$(PYTHON) eco/design_paths.py --design $(ECO1_SOURCE)/design.json --prefix $(ECO1_SOURCE) > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv -f $@.new $@ ; fi
	@echo "eco1: patched copy in $(ECO1_SOURCE), $(words $(ECO1_PATCHES)) patches"

# Steps run in the staging folder after the patches, such as cases that the
# patched model generates. Only the cases whose expected files change in
# release 1.1 are generated again, side by side, in under a minute.
ECO1_SOURCE_STEPS ?= cd $(ECO1_STAGING) && printf '%s\n' ring saturation marker_loss | \
                     xargs -P 3 -n 1 $(PYTHON) tests/generate_cases.py

# ---------------------------------------------------------------------------
# Bench of the patched copy
# ---------------------------------------------------------------------------

eco1_bench: eco1_source
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE) bench THREADS=$(THREADS)

# Unit testbench of the events-lost bit. The pins cannot place a loss in a
# given cycle of a release, so the copy's frame control, status counters
# and output format are driven directly. eco1_unit_only runs it on the RTL
# in ECO1_UNIT_SOURCE without building the copy again, for the mutants.
ECO1_UNIT_TOP    := loss_boundary_tb
ECO1_UNIT_RTL    := peebles_pkg clock_gate frame_control status_counters output_format
ECO1_UNIT_SOURCE ?= $(ECO1_SOURCE)
ECO1_UNIT_DIR    ?= $(ECO1_DIR)/unit

.PHONY: eco1_unit eco1_unit_only eco1_mutants eco1_mutants_bad

eco1_unit: eco1_source
	@$(MAKE) --no-print-directory eco1_unit_only

eco1_unit_only:
	@mkdir -p $(ECO1_UNIT_DIR)
	@verilator $(BENCH_VERILATOR_OPTIONS) --top-module $(ECO1_UNIT_TOP) -o $(ECO1_UNIT_TOP) \
	    --Mdir $(ECO1_UNIT_DIR)/obj $(BENCH_CELLS) $(ECO1_UNIT_RTL:%=$(ECO1_UNIT_SOURCE)/rtl/%.sv) \
	    $(ECO1_UNIT_SOURCE)/eco/tb/$(ECO1_UNIT_TOP).sv \
	    > $(ECO1_UNIT_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(ECO1_UNIT_DIR)/build.log ; exit 1 ; }
	@$(ECO1_UNIT_DIR)/obj/$(ECO1_UNIT_TOP) +verilator+seed+1 > $(ECO1_UNIT_DIR)/run.log 2>&1 ; \
	    status=$$? ; \
	    last=$$(grep -v -e '^- ' -e '^ *$$' $(ECO1_UNIT_DIR)/run.log | tail -n 1) ; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	       grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(ECO1_UNIT_DIR)/run.log ; then \
	        grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(ECO1_UNIT_DIR)/run.log | sed 's/^/unit: /' ; \
	        echo "unit: FAIL, see $(ECO1_UNIT_DIR)/run.log" ; exit 1 ; \
	    fi
	@grep '^checked' $(ECO1_UNIT_DIR)/run.log | sed 's/^/unit: /'
	@echo "unit: PASS"

# Single faults in the lines that release 1.1 changes. Each must make the
# unit bench or one of its top-level runs fail. The bad input is a mutant
# that edits a comment, which no bench can catch, so the check must fail.
ECO1_MUTANTS_DIR := $(ECO1_DIR)/mutants
ECO1_MUTANTS_RUN  = $(PYTHON) eco/mutants.py --source $(ECO1_SOURCE) \
                    --make "$(MAKE) --no-print-directory" --threads $(THREADS)

eco1_mutants: eco1_source
	@$(ECO1_MUTANTS_RUN) --work $(ECO1_MUTANTS_DIR)

eco1_mutants_bad: eco1_source
	@if $(ECO1_MUTANTS_RUN) --work $(ECO1_MUTANTS_DIR)_bad --bad > $(ECO1_MUTANTS_DIR)_bad.log 2>&1 ; then \
	    cat $(ECO1_MUTANTS_DIR)_bad.log ; echo "eco1_mutants_bad: the check passed a mutant that changes nothing" ; exit 1 ; fi
	@grep -q 'survived' $(ECO1_MUTANTS_DIR)_bad.log || \
	    { cat $(ECO1_MUTANTS_DIR)_bad.log ; echo "eco1_mutants_bad: the check failed without a survivor" ; exit 1 ; }
	@grep -e 'survived' $(ECO1_MUTANTS_DIR)_bad.log | sed 's/^/eco1_mutants_bad: /'
	@echo "eco1_mutants_bad: fails as expected on the bad mutant"

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

ECO1_SYNTH := $(ECO1_SOURCE)/build/$(DESIGN)/synth/synth.v

.PHONY: eco1 eco1_synth eco1_layout eco1_timing eco1_gds eco1_cones

eco1_synth: eco1_source
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE) synth THREADS=$(THREADS)

# ---------------------------------------------------------------------------
# Registers and outputs whose cone changed
# ---------------------------------------------------------------------------

# The released and the patched netlist are compared register by register.
# The check is expected to find differences, and lists them.
ECO1_CONES_DIR := $(ECO1_DIR)/cones

eco1_cones: eco1_synth $(SYNTH_DIR)/synth.v
	@rm -rf $(ECO1_CONES_DIR) && mkdir -p $(ECO1_CONES_DIR)/inputs
	cp $(SYNTH_DIR)/synth.v $(ECO1_CONES_DIR)/inputs/released.v
	cp $(ECO1_SYNTH) $(ECO1_CONES_DIR)/inputs/patched.v
	$(call compare_netlists,$(ECO1_CONES_DIR),inputs/released.v,inputs/patched.v,\
	    $(foreach lib,$(SYNTH_LIBS),$(realpath $(lib))),$(CLOCK_PORTS))

# ---------------------------------------------------------------------------
# Parasitics of the released layout
# ---------------------------------------------------------------------------

# Every step of the ECO is timed on parasitics extracted as the sign-off
# command extracts them.
ECO1_RELEASED_DIR := $(ECO1_DIR)/released

# $(call eco1_extract,DEF,CORNER,RULES,SPEF)
define eco1_extract
	@mkdir -p $(dir $(4))
	$(call run_logged,$(4).log,env EXTRACT_DEF=$(1) EXTRACT_CORNER=$(2) EXTRACT_RULES=$(3) \
	    EXTRACT_SPEF=$(4) $(OPENROAD) -exit -no_splash -threads 1 flow/eco_extract.tcl)
endef

$(ECO1_RELEASED_DIR)/ss.spef: $(ECO_DIR)/eco.odb flow/eco_extract.tcl $(SRAM_LEF)
	$(call eco1_extract,$(ECO_DIR)/final.def,ss,$(RCX_MAX_RULES),$@)

$(ECO1_RELEASED_DIR)/ff.spef: $(ECO_DIR)/eco.odb flow/eco_extract.tcl $(SRAM_LEF)
	$(call eco1_extract,$(ECO_DIR)/final.def,ff,$(RCX_MIN_RULES),$@)

# ---------------------------------------------------------------------------
# Tap points found by function
# ---------------------------------------------------------------------------

ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_TAPS_JSON  := eco/eco1_taps.json
ECO1_TAPS_TCL   := $(ECO1_LAYOUT_DIR)/taps.tcl

$(ECO1_TAPS_TCL): $(ECO_DIR)/eco.odb $(ECO1_TAPS_JSON) flow/eco_taps.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_taps.py --netlist $(ECO_DIR)/final.v --liberty $(SLOW_LIB_FILES) \
	    --taps $(ECO1_TAPS_JSON) --out $@

# ---------------------------------------------------------------------------
# ECO on the released layout
# ---------------------------------------------------------------------------

ECO1_START_DB     := $(ECO_DIR)/eco.odb
ECO1_GATES_TCL    := eco/eco1_gates.tcl
# Longest wire, in um, that each kind of driver takes before a buffer
ECO1_REACH        ?= nor2 150 nand2 250 inv 300 mux2 400 register 300 buf 500
ECO1_RELEASED_SPEF_SS := $(ECO1_RELEASED_DIR)/ss.spef
ECO1_RELEASED_SPEF_FF := $(ECO1_RELEASED_DIR)/ff.spef
export ECO1_LAYOUT_DIR ECO1_START_DB ECO1_GATES_TCL ECO1_TAPS_TCL ECO1_REACH
export ECO1_RELEASED_SPEF_SS ECO1_RELEASED_SPEF_FF CUT_RESISTANCES

ECO1_LAYOUT_INPUTS = $(ECO1_START_DB) $(ECO1_RELEASED_SPEF_SS) $(ECO1_RELEASED_SPEF_FF) $(ECO1_GATES_TCL) \
                     $(ECO1_TAPS_TCL) flow/eco1.tcl flow/eco_timing.tcl flow/regions.tcl $(SDC_FILES) $(SRAM_LIB)
ECO1_LAYOUT_VALUES = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(RC_TCL) $(ECO1_REACH) $(CUT_RESISTANCES) \
                     $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(PHYSICAL_CELLS)

eco1_layout: $(ECO1_LAYOUT_DIR)/eco.odb

$(ECO1_LAYOUT_DIR)/inputs.sha: $(ECO1_START_DB) $(ECO1_RELEASED_SPEF_SS) $(ECO1_RELEASED_SPEF_FF) $(ECO1_TAPS_TCL) FORCE
	$(call content_stamp,$(ECO1_LAYOUT_INPUTS),$(ECO1_LAYOUT_VALUES))

$(ECO1_LAYOUT_DIR)/eco.odb: $(ECO1_LAYOUT_DIR)/inputs.sha
	$(call run_logged,$(ECO1_LAYOUT_DIR)/eco1.log,$(RUN_PNR) flow/eco1.tcl)

# ---------------------------------------------------------------------------
# Parasitics and timing of the changed layout
# ---------------------------------------------------------------------------

$(ECO1_LAYOUT_DIR)/ss.spef: $(ECO1_LAYOUT_DIR)/eco.odb flow/eco_extract.tcl
	$(call eco1_extract,$(ECO1_LAYOUT_DIR)/final.def,ss,$(RCX_MAX_RULES),$@)

$(ECO1_LAYOUT_DIR)/ff.spef: $(ECO1_LAYOUT_DIR)/eco.odb flow/eco_extract.tcl
	$(call eco1_extract,$(ECO1_LAYOUT_DIR)/final.def,ff,$(RCX_MIN_RULES),$@)

ECO1_TIMING = $(foreach mode,func shift,$(ECO1_LAYOUT_DIR)/timing_$(mode).rpt)

$(ECO1_LAYOUT_DIR)/timing_%.rpt: $(ECO1_LAYOUT_DIR)/ss.spef $(ECO1_LAYOUT_DIR)/ff.spef flow/eco1_timing.tcl
	$(call run_logged,$(ECO1_LAYOUT_DIR)/timing_$*.log,env ECO1_MODE=$* ECO_SDC=constraints/$*.sdc \
	    ECO_SPEF_SS=$(ECO1_LAYOUT_DIR)/ss.spef ECO_SPEF_FF=$(ECO1_LAYOUT_DIR)/ff.spef $(RUN_PNR) flow/eco1_timing.tcl)

eco1_timing: $(ECO1_TIMING)
	@cat $(ECO1_LAYOUT_DIR)/eco1_steps.rpt $(ECO1_TIMING)
	@for mode in func shift ; do \
	    grep -q "VIOLATED" $(ECO1_LAYOUT_DIR)/electrical_$$mode.rpt && { echo "eco1: electrical violations in $$mode" ; \
	        grep VIOLATED $(ECO1_LAYOUT_DIR)/electrical_$$mode.rpt | head -20 ; } ; \
	done ; true

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

ECO1_GDS_DIR := $(ECO1_DIR)/gds
ECO1_GDS     := $(ECO1_GDS_DIR)/$(DESIGN).gds

eco1_gds: $(ECO1_GDS)

$(ECO1_GDS): $(ECO1_LAYOUT_DIR)/eco.odb $(GDS_SCRIPT) flow/gds_pins.py
	@mkdir -p $(@D)
	$(call run_logged,$(ECO1_GDS_DIR)/gds.log,env ECO_DIR=$(ECO1_LAYOUT_DIR) GDS_DIR=$(ECO1_GDS_DIR) $(RUN_PNR) $(GDS_SCRIPT))
	$(PYTHON) flow/gds_pins.py --top $(DESIGN) --input $(ECO1_GDS_DIR)/streamed.gds --output $@

# ---------------------------------------------------------------------------
# Whole ECO
# ---------------------------------------------------------------------------

eco1: eco1_synth eco1_cones eco1_timing eco1_gds

# ---------------------------------------------------------------------------
# Sign-off of release 1.1
# ---------------------------------------------------------------------------

ECO1_CONFIG      := signoff/$(ECO1_NAME).toml
ECO1_SIGNOFF_DIR := $(ECO1_DIR)/signoff
ECO1_CHECKS_DIR  := $(ECO1_DIR)/checks
ECO1_DB          := $(ECO1_LAYOUT_DIR)/eco.odb

# The project's own checks on the changed layout, as for release 1.0, with
# the parasitics extracted as the sign-off command extracts them
ECO1_OWN_CHECKS = \
    "report_clocks CHECK_CORNERS=ss CLOCK_DB=$(ECO1_DB) CLOCK_SPEF=$(ECO1_LAYOUT_DIR)/ss.spef CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "report_clocks CHECK_CORNERS=ff CLOCK_DB=$(ECO1_DB) CLOCK_SPEF=$(ECO1_LAYOUT_DIR)/ff.spef CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "report_gray_buses CHECK_CORNERS=ss GRAY_DB=$(ECO1_DB) GRAY_CLOCKS=propagated GRAY_SPEF=$(ECO1_LAYOUT_DIR)/ss.spef CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "report_gray_buses CHECK_CORNERS=ff GRAY_DB=$(ECO1_DB) GRAY_CLOCKS=propagated GRAY_SPEF=$(ECO1_LAYOUT_DIR)/ff.spef CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "reset_xcheck_netlist RESET_XCHECK_NETLIST=$(ECO1_LAYOUT_DIR)/final.v CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "scan_shift SCAN_NETLIST=$(ECO1_LAYOUT_DIR)/final.v SCAN_CHAIN_FILE=$(ECO1_LAYOUT_DIR)/scan_chains.txt CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "check_floorplan FLOORPLAN_DEF=$(ECO1_LAYOUT_DIR)/final.def" \
    "worst_paths WORST_DB=$(ECO1_DB) WORST_SPEF_SS=$(ECO1_LAYOUT_DIR)/ss.spef WORST_SPEF_FF=$(ECO1_LAYOUT_DIR)/ff.spef CHECKS_DIR=$(ECO1_CHECKS_DIR)" \
    "eco1_flow_checks" \
    "eco1_unit_only" \
    "eco1_mutants"

.PHONY: eco1_signoff eco1_flow_checks eco1_handoff eco1_picture

# Every check runs even when an earlier one fails, and the target fails if
# any of them did.
eco1_signoff: eco1
	@status=0 ; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO1_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1 ; \
	for check in $(ECO1_OWN_CHECKS) ; do \
	    echo "make $$check" ; \
	    $(MAKE) --no-print-directory -o $(ECO1_DB) -o $(CTS_DIR)/cts.odb -o $(ECO_DIR)/eco.odb $$check || \
	        { status=1 ; echo "FAIL $$check" ; } ; \
	done ; \
	exit $$status

# The flow's own gate on the changed layout: slack in both modes on the
# sign-off extraction, constraints that match, and no router violation
eco1_flow_checks: $(ECO1_LAYOUT_DIR)/ss.spef $(ECO1_LAYOUT_DIR)/ff.spef
	$(MAKE) --no-print-directory -o $(ECO1_DB) flow_checks ECO_DIR=$(ECO1_LAYOUT_DIR) \
	    FLOW_CHECKS_DIR=$(ECO1_DIR)/flow_checks

# ---------------------------------------------------------------------------
# Hand-off views of release 1.1
# ---------------------------------------------------------------------------

# The views and their checks are those of release 1.0, made from the changed
# layout.
# spare_cells_used.txt names the spare cells that the change took, beside
# spare_cells.txt, which lists every spare instance.
eco1_handoff: eco1
	$(MAKE) --no-print-directory -o $(ECO1_DB) -o $(ECO1_GDS) handoff HANDOFF_DIR=$(ECO1_DIR)/handoff \
	    FINAL_DB=$(ECO1_DB) ECO_DIR=$(ECO1_LAYOUT_DIR) GDS_DIR=$(ECO1_GDS_DIR) PLACE_DIR=$(ECO1_LAYOUT_DIR) \
	    TIMED_DIR=$(ECO1_DIR)/timed_sim
	{ echo "# Spare cells used by release 1.1" ; echo "# Function, instance, x and y of the centre in um" ; \
	  cat $(ECO1_LAYOUT_DIR)/eco1_elements.txt ; } > $(ECO1_DIR)/handoff/spare_cells_used.txt

# ---------------------------------------------------------------------------
# Picture of the changed nets
# ---------------------------------------------------------------------------

$(ECO1_LAYOUT_DIR)/eco1_nets.png: $(ECO1_DB) flow/picture_eco1.tcl flow/eco_nets_def.py
	$(PYTHON) flow/eco_nets_def.py --def $(ECO1_LAYOUT_DIR)/final.def --nets $(ECO1_LAYOUT_DIR)/touched_nets.txt \
	    --output $(ECO1_LAYOUT_DIR)/eco1_nets.def
	$(call run_logged,$(ECO1_LAYOUT_DIR)/picture.log,env QT_QPA_PLATFORM=offscreen \
	    PICTURE_DEF=$(ECO1_LAYOUT_DIR)/eco1_nets.def PICTURE_FILE=$@ $(OPENROAD) -exit -no_splash flow/picture_eco1.tcl)

eco1_picture: $(ECO1_LAYOUT_DIR)/eco1_nets.png

# ===========================================================================
# handoff.mk : views of the final layout for chip integration
# ===========================================================================

HANDOFF_DIR    := $(BUILD_DIR)/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
STA            ?= sta

.PHONY: handoff

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Each corner pairs its cell library with the extraction rules of the same
# RC extreme, as the flow does at the slow and fast corners.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

CORNER_LIBS_ss_100C_1v60  = $(SLOW_LIB_FILES)
CORNER_LIBS_tt_025C_1v80  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIBS_ff_n40C_1v95  = $(FAST_LIB_FILES)

CORNER_RULES_ss_100C_1v60 = $(RCX_MAX_RULES)
CORNER_RULES_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
CORNER_RULES_ff_n40C_1v95 = $(RCX_MIN_RULES)

HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS   := $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc

# The project's own checks name the slow and fast corners ss and ff.
HANDOFF_SPEF_SS := $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef
HANDOFF_SPEF_FF := $(HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.spef
CHECK_SPEF_ss    = $(HANDOFF_SPEF_SS)
CHECK_SPEF_ff    = $(HANDOFF_SPEF_FF)

HANDOFF_REPORTS := $(foreach corner,ss ff,$(HANDOFF_DIR)/gray_buses_$(corner).rpt $(HANDOFF_DIR)/clocks_$(corner).rpt)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                 $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_REPORTS) \
                 $(HANDOFF_DIR)/scan_chains.txt

HANDOFF_RCX_RULES = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(CORNER_RULES_$(corner)))
export HANDOFF_DIR HANDOFF_RCX_RULES HANDOFF_SPEF_SS HANDOFF_SPEF_FF FINAL_DB

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).gds: $(GDS_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEFS) &: $(FINAL_DB) flow/handoff.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	$(call run_logged,$(HANDOFF_CHECKS)/handoff.log,$(RUN_PNR) flow/handoff.tcl)

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------

# The slacks under the source constraints are kept for the check below.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(SDC_FILES) $(FINAL_DB) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) \
                                flow/handoff_sdc.tcl flow/corners.tcl $(SRAM_LIB)
	$(call run_logged,$(HANDOFF_CHECKS)/sdc_$*.log,env HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	    HANDOFF_FIGURES=$(HANDOFF_CHECKS)/sdc_$*.figures $(RUN_PNR) flow/handoff_sdc.tcl)

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

# The model would otherwise count the driving cell of the clock port into
# every arc.
$(HANDOFF_CHECKS)/model.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_CHECKS)/model.sdc $(HANDOFF_DIR)/$(DESIGN)_%.spef $(FINAL_DB) \
                                flow/timing_model.tcl $(SRAM_LIB)
	$(call run_logged,$(HANDOFF_CHECKS)/model_$*.log,env MODEL_CORNER=$* MODEL_LIB_FILES=$(CORNER_LIBS_$*) \
	    MODEL_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef MODEL_SDC=$< MODEL_LIB=$@ $(RUN_PNR) flow/timing_model.tcl)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The chains are stitched at placement and kept to the end of the flow.
$(HANDOFF_DIR)/scan_chains.txt: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(PLACE_DIR)/scan_chains.txt $@

# ---------------------------------------------------------------------------
# Gray buses and clock trees of the final layout
# ---------------------------------------------------------------------------

# The Gray-bus report names its file of paths, which goes with it.
$(HANDOFF_DIR)/gray_buses_%.rpt: $(FINAL_DB) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) flow/report_gray_buses.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(FINAL_DB) report_gray_buses \
	    CHECK_CORNERS=$* GRAY_DB=$(FINAL_DB) GRAY_CLOCKS=propagated GRAY_SPEF=$(CHECK_SPEF_$*) \
	    CHECKS_DIR=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/gray_buses_$*_paths.rpt $(HANDOFF_DIR)/gray_buses_$*_paths.rpt
	cp $(HANDOFF_CHECKS)/gray_buses_$*.rpt $@

$(HANDOFF_DIR)/clocks_%.rpt: $(FINAL_DB) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) flow/report_clocks.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(FINAL_DB) report_clocks \
	    CHECK_CORNERS=$* CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(CHECK_SPEF_$*) CHECKS_DIR=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/clocks_$*.rpt $@

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------

# Names in the constraints that match nothing are counted between the marks
# that the check prints around reading them.
UNMATCHED_NAMES := \[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

handoff: $(HANDOFF_VIEWS)
	$(PYTHON) flow/check_abstract.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(ECO_DIR)/final.def
	$(call run_logged,$(HANDOFF_CHECKS)/check_liberty.log,env HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	    HANDOFF_MODELS="$(HANDOFF_MODELS)" $(STA) -no_init -no_splash -exit flow/check_liberty.tcl)
	@grep "^check_liberty:" $(HANDOFF_CHECKS)/check_liberty.log
	@grep -q "^check_liberty: pass$$" $(HANDOFF_CHECKS)/check_liberty.log
	@for mode in func shift ; do \
	    log=$(HANDOFF_CHECKS)/check_sdc_$$mode.log ; \
	    env HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc HANDOFF_FIGURES=$(HANDOFF_CHECKS)/check_sdc_$$mode.figures \
	        $(RUN_PNR) flow/check_sdc.tcl > $$log 2>&1 || { tail -n 20 $$log ; echo "check_sdc $$mode: failed" ; exit 1 ; } ; \
	    grep -q "^check_sdc: done" $$log || { echo "check_sdc $$mode: did not run to its end" ; exit 1 ; } ; \
	    unmatched=$$(sed -n '/^check_sdc: reading/,/^check_sdc: constraints read/p' $$log | grep -c -E '$(UNMATCHED_NAMES)') ; \
	    unconstrained=$$(grep -c "unconstrained endpoint" $$log) ; \
	    if [ $$unmatched -ne 0 ] || [ $$unconstrained -ne 0 ] ; then \
	        grep -E '$(UNMATCHED_NAMES)|unconstrained endpoint' $$log ; echo "check_sdc $$mode: fail" ; exit 1 ; fi ; \
	    cmp -s $(HANDOFF_CHECKS)/sdc_$$mode.figures $(HANDOFF_CHECKS)/check_sdc_$$mode.figures || \
	        { diff $(HANDOFF_CHECKS)/sdc_$$mode.figures $(HANDOFF_CHECKS)/check_sdc_$$mode.figures ; \
	          echo "check_sdc $$mode: slacks differ from those of the source constraints" ; exit 1 ; } ; \
	    echo "check_sdc $$mode: pass, no unmatched names, slacks as under the source constraints" ; \
	done
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) gray_buses_*_paths.rpt > $(DESIGN).sha256
	@ls -l $(HANDOFF_VIEWS)

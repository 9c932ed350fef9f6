# ===========================================================================
# handoff.mk : views of the final layout for chip integration
# ===========================================================================

HANDOFF_DIR    := $(BUILD_DIR)/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
STA            ?= sta

.PHONY: handoff check_liberty test_check_liberty abstract_route test_abstract_route

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Each corner pairs its cell library with the extraction rules of the same
# RC extreme, as the flow and the sign-off command do at the slow and fast
# corners.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

CORNER_LIBS_ss_100C_1v60  = $(SLOW_LIB_FILES)
CORNER_LIBS_tt_025C_1v80  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIBS_ff_n40C_1v95  = $(FAST_LIB_FILES)

CORNER_RULES_ss_100C_1v60 = $(RCX_MAX_RULES)
CORNER_RULES_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
CORNER_RULES_ff_n40C_1v95 = $(RCX_MIN_RULES)

# The functional constraints are handed off at the core period of every
# grade, and the timed simulation runs at both. The timing models and the
# reports are of the grade that the layout is built at.
HANDOFF_GRADE     := 125
HANDOFF_SDC_NAMES := $(foreach grade,$(GRADES),func_$(grade)) shift

HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS   := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/$(DESIGN)_$(name).sdc)

# The project's own checks name the slow and fast corners ss and ff.
HANDOFF_SPEF_SS := $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef
HANDOFF_SPEF_FF := $(HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.spef
CHECK_SPEF_ss    = $(HANDOFF_SPEF_SS)
CHECK_SPEF_ff    = $(HANDOFF_SPEF_FF)

HANDOFF_REPORTS := $(foreach corner,ss ff,$(HANDOFF_DIR)/gray_buses_$(corner).rpt $(HANDOFF_DIR)/clocks_$(corner).rpt)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                 $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_REPORTS) \
                 $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/spare_cells.txt

export HANDOFF_DIR HANDOFF_SPEF_SS HANDOFF_SPEF_FF FINAL_DB

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).gds: $(GDS_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Abstract, netlist and spare cells
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/spare_cells.txt &: \
        $(FINAL_DB) flow/handoff.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	$(call run_logged,$(HANDOFF_CHECKS)/handoff.log,$(RUN_PNR) flow/handoff.tcl)

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------

# The final DEF is extracted as the sign-off command extracts it, in one
# session a corner.
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_DB) flow/eco_extract.tcl $(SRAM_LEF)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call run_logged,$(HANDOFF_CHECKS)/extract_$*.log,env EXTRACT_DEF=$(ECO_DIR)/final.def EXTRACT_CORNER=$* \
	    EXTRACT_RULES=$(CORNER_RULES_$*) EXTRACT_SPEF=$@ $(RUN_EXTRACT) flow/eco_extract.tcl)

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------

# The slacks under the source constraints are kept for the check below.
HANDOFF_SDC_INPUTS = $(SDC_FILES) $(FINAL_DB) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) flow/handoff_sdc.tcl \
                     flow/corners.tcl $(SRAM_LIB)

$(HANDOFF_DIR)/$(DESIGN)_func_%.sdc: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call run_logged,$(HANDOFF_CHECKS)/sdc_func_$*.log,env CORE_PERIOD=$(CORE_PERIOD_$*) \
	    HANDOFF_MODE_SDC=$(FUNC_SDC) HANDOFF_SDC=$@ HANDOFF_FIGURES=$(HANDOFF_CHECKS)/sdc_func_$*.figures \
	    $(RUN_PNR) flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call run_logged,$(HANDOFF_CHECKS)/sdc_shift.log,env HANDOFF_MODE_SDC=$(SHIFT_SDC) HANDOFF_SDC=$@ \
	    HANDOFF_FIGURES=$(HANDOFF_CHECKS)/sdc_shift.figures $(RUN_PNR) flow/handoff_sdc.tcl)

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

# The model would otherwise count the driving cell of the clock port into
# every arc.
$(HANDOFF_CHECKS)/model.sdc: $(HANDOFF_DIR)/$(DESIGN)_func_$(HANDOFF_GRADE).sdc
	grep -v '^set_driving_cell' $< > $@

# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_CHECKS)/model.sdc $(HANDOFF_DIR)/$(DESIGN)_%.spef $(FINAL_DB) \
                                flow/timing_model.tcl flow/signoff_parasitics.tcl $(SRAM_LIB)
	$(call run_logged,$(HANDOFF_CHECKS)/model_$*.log,env MODEL_CORNER=$* MODEL_LIB_FILES=$(CORNER_LIBS_$*) \
	    MODEL_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef MODEL_SDC=$< MODEL_LIB=$@ $(RUN_PNR) flow/timing_model.tcl)

# ---------------------------------------------------------------------------
# Timing models against flat timing
# ---------------------------------------------------------------------------

# Flat timing of the netlist, with each corner's parasitics and the model's
# constraints, gives every arc in the form that a model has it. The same
# session writes a wrapper that holds the block as one cell, in which each
# model is read and measured the same way under the clocks, loads and
# derates of those constraints. The models' setup and hold arcs contain the
# derates and their clock-to-output arcs are nominal, so the two sides agree
# only with the derates applied as the chip applies them. No input has a
# driving cell, so every arc is compared at zero input and clock slew, and
# every output at the 10 fF load of the constraints.
ARCS_LIMIT_PS    := 10
ARCS_LIMIT_SHARE := 0.0025

# Held constant by case analysis in the functional constraints, so neither
# side has arcs on them
STATIC_INPUTS := scan_en scan_mode

FLAT_ARCS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).arcs)
MODEL_ARCS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_$(corner).arcs)
ARCS_WRAPPERS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/wrapper_$(corner).v)

# The SRAM's own derate names cells inside the block and is left out.
$(HANDOFF_CHECKS)/wrapper.sdc: $(HANDOFF_CHECKS)/model.sdc
	grep -E '^(create_clock|set_load|set_input_transition|set_timing_derate)' $< | grep -v '\$$' > $@

$(HANDOFF_CHECKS)/flat_%.arcs $(HANDOFF_CHECKS)/wrapper_%.v: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_%.spef \
                                $(HANDOFF_CHECKS)/model.sdc flow/flat_arcs.tcl flow/boundary_arcs.tcl $(SRAM_LIB)
	$(call run_logged,$(HANDOFF_CHECKS)/flat_arcs_$*.log,env ARCS_LIB_FILES="$(CORNER_LIBS_$*)" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v ARCS_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef \
	    MODEL_SDC=$(HANDOFF_CHECKS)/model.sdc FLAT_ARCS=$(HANDOFF_CHECKS)/flat_$*.arcs \
	    ARCS_WRAPPER=$(HANDOFF_CHECKS)/wrapper_$*.v $(STA) -no_init -no_splash -exit flow/flat_arcs.tcl)

$(HANDOFF_CHECKS)/model_%.arcs: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_CHECKS)/wrapper_%.v $(HANDOFF_CHECKS)/wrapper.sdc \
                                flow/check_liberty.tcl flow/boundary_arcs.tcl
	$(call run_logged,$(HANDOFF_CHECKS)/check_liberty_$*.log,env HANDOFF_MODEL=$< \
	    ARCS_WRAPPER=$(HANDOFF_CHECKS)/wrapper_$*.v ARCS_WRAPPER_SDC=$(HANDOFF_CHECKS)/wrapper.sdc MODEL_ARCS=$@ \
	    $(STA) -no_init -no_splash -exit flow/check_liberty.tcl)

# The comparison prints a table by corner and kind, and fails beyond the
# limit or on any arc that one side lacks.
COMPARE_ARCS = $(PYTHON) flow/compare_arcs.py --limit-ps $(ARCS_LIMIT_PS) --limit-share $(ARCS_LIMIT_SHARE) \
               --without-arcs $(STATIC_INPUTS)

check_liberty: $(FLAT_ARCS) $(MODEL_ARCS) $(ARCS_WRAPPERS)
	@$(COMPARE_ARCS) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECKS)/flat_$(corner).arcs \
	    $(HANDOFF_CHECKS)/model_$(corner).arcs) > $(HANDOFF_CHECKS)/check_liberty.rpt ; \
	    status=$$? ; cat $(HANDOFF_CHECKS)/check_liberty.rpt ; exit $$status

# The check must fail on a model with the rising setup of one pin moved by
# 50 ps and the hold arc of another pin removed. The shift adds to the
# difference that the pin has already, of a few ps either way.
DOCTORED_DIR := $(HANDOFF_CHECKS)/doctored
DOCTORED_LIB := $(DOCTORED_DIR)/$(DESIGN)_ss_100C_1v60.lib

test_check_liberty: $(HANDOFF_CHECKS)/flat_ss_100C_1v60.arcs $(HANDOFF_CHECKS)/wrapper_ss_100C_1v60.v \
                    $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib $(HANDOFF_CHECKS)/wrapper.sdc
	@mkdir -p $(DOCTORED_DIR)
	$(PYTHON) tests/cases/check_liberty_doctor.py --input $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib \
	    --output $(DOCTORED_LIB) --shift-setup 'lane1_rxd[3]' 0.05 --remove-hold 'ring_in_data[2]'
	$(call run_logged,$(DOCTORED_DIR)/check_liberty.log,env HANDOFF_MODEL=$(DOCTORED_LIB) \
	    ARCS_WRAPPER=$(HANDOFF_CHECKS)/wrapper_ss_100C_1v60.v ARCS_WRAPPER_SDC=$(HANDOFF_CHECKS)/wrapper.sdc \
	    MODEL_ARCS=$(DOCTORED_DIR)/model.arcs $(STA) -no_init -no_splash -exit flow/check_liberty.tcl)
	@if $(COMPARE_ARCS) --corner doctored $(HANDOFF_CHECKS)/flat_ss_100C_1v60.arcs $(DOCTORED_DIR)/model.arcs \
	        > $(DOCTORED_DIR)/compare.rpt ; then \
	    cat $(DOCTORED_DIR)/compare.rpt ; echo "check_liberty passed a doctored model" ; exit 1 ; fi
	@grep "^check_liberty: FAIL" $(DOCTORED_DIR)/compare.rpt
	@grep -q "FAIL doctored: setup lane1_rxd\[3\] rise against lane1_clk rise: .* off by \(4[5-9]\|5[0-5]\)\.[0-9] ps" \
	    $(DOCTORED_DIR)/compare.rpt
	@grep -q "FAIL doctored: hold ring_in_data\[2\] rise against ring_clk rise: missing from the model" \
	    $(DOCTORED_DIR)/compare.rpt
	@echo "check_liberty rejects the doctored model"

# ---------------------------------------------------------------------------
# Abstract routed in a test top
# ---------------------------------------------------------------------------

# The test top has the block as a fixed macro about 200 um inside its die
# and a port on the nearest die edge for every signal pin of the block.
ABSTRACT_ROUTE_DIR := $(HANDOFF_DIR)/abstract_route

$(ABSTRACT_ROUTE_DIR)/abstract_route.rpt: $(HANDOFF_DIR)/$(DESIGN).lef flow/abstract_top.py flow/abstract_route.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/abstract_top.py --lef $< --macro $(DESIGN) --top $(DESIGN)_abstract_top \
	    --output $(@D)/abstract_top.v
	$(call run_logged,$(@D)/abstract_route.log,env ABSTRACT_ROUTE_DIR=$(@D) ABSTRACT_LEF=$< \
	    $(RUN_PNR) flow/abstract_route.tcl)

abstract_route: $(ABSTRACT_ROUTE_DIR)/abstract_route.rpt
	@cat $<
	@grep -q "^abstract_route: pass$$" $<

# The check must fail on an abstract whose lane0_clk pin lies 100 um inside
# the block, under the obstruction, where no wire can reach it.
BURIED_PIN_DIR := $(ABSTRACT_ROUTE_DIR)/buried_pin

test_abstract_route: $(HANDOFF_DIR)/$(DESIGN).lef flow/abstract_top.py flow/abstract_route.tcl
	@mkdir -p $(BURIED_PIN_DIR)
	awk '/^ *PIN lane0_clk$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 100 ; $$4 += 100 } \
	    /^ *END lane0_clk$$/ { inside = 0 } { print }' $< > $(BURIED_PIN_DIR)/$(DESIGN).lef
	$(PYTHON) flow/abstract_top.py --lef $(BURIED_PIN_DIR)/$(DESIGN).lef --macro $(DESIGN) \
	    --top $(DESIGN)_abstract_top --output $(BURIED_PIN_DIR)/abstract_top.v
	@if env ABSTRACT_ROUTE_DIR=$(BURIED_PIN_DIR) ABSTRACT_LEF=$(BURIED_PIN_DIR)/$(DESIGN).lef \
	        $(RUN_PNR) flow/abstract_route.tcl > $(BURIED_PIN_DIR)/abstract_route.log 2>&1 ; then \
	    cat $(BURIED_PIN_DIR)/abstract_route.rpt ; echo "abstract_route passed a buried pin" ; exit 1 ; fi
	@grep "^abstract_route: FAIL" $(BURIED_PIN_DIR)/abstract_route.rpt
	@grep -q "^abstract_route: FAIL the router stopped" $(BURIED_PIN_DIR)/abstract_route.rpt
	@echo "abstract_route rejects the abstract with a buried pin"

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
	    GRADE=$(HANDOFF_GRADE) CHECK_CORNERS=$* GRAY_DB=$(FINAL_DB) GRAY_CLOCKS=propagated \
	    GRAY_SPEF=$(CHECK_SPEF_$*) CHECKS_DIR=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/gray_buses_$*_paths.rpt $(HANDOFF_DIR)/gray_buses_$*_paths.rpt
	cp $(HANDOFF_CHECKS)/gray_buses_$*.rpt $@

$(HANDOFF_DIR)/clocks_%.rpt: $(FINAL_DB) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) flow/report_clocks.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(FINAL_DB) report_clocks \
	    GRADE=$(HANDOFF_GRADE) CHECK_CORNERS=$* CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(CHECK_SPEF_$*) \
	    CHECKS_DIR=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/clocks_$*.rpt $@

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------

# Names in the constraints that match nothing are counted between the marks
# that the check prints around reading them. The check reads each file
# without CORE_PERIOD, which a hand-off file must not need.
UNMATCHED_NAMES := \[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

handoff: $(HANDOFF_VIEWS) check_liberty abstract_route
	$(PYTHON) flow/check_abstract.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(ECO_DIR)/final.def
	@for mode in $(HANDOFF_SDC_NAMES) ; do \
	    log=$(HANDOFF_CHECKS)/check_sdc_$$mode.log ; \
	    env -u CORE_PERIOD HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc \
	        HANDOFF_FIGURES=$(HANDOFF_CHECKS)/check_sdc_$$mode.figures \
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
	$(MAKE) --no-print-directory -o $(FINAL_DB) test_check_liberty test_abstract_route
	@status=0 ; for grade in $(GRADES) ; do \
	    $(MAKE) --no-print-directory -o $(FINAL_DB) timed_sim GRADE=$$grade || status=1 ; \
	done ; exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) gray_buses_*_paths.rpt > $(DESIGN).sha256
	@ls -l $(HANDOFF_VIEWS)

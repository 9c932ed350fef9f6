# ===========================================================================
# ci.mk : continuous integration targets
# ===========================================================================

.PHONY: ci flow_checks equivalence_final test_check_flow

ci:
	bash tests/ci.sh

# ---------------------------------------------------------------------------
# Structure and timing of the final database
# ---------------------------------------------------------------------------

FLOW_CHECKS_DIR := $(BUILD_DIR)/flow_checks
FLOW_MODES      := func:$(FUNC_SDC) shift:$(SHIFT_SDC)

# Both modes are read at once, each with the ECO stage's parasitics, which
# flow/eco_extract.tcl extracts as the sign-off command does. A mode whose
# session stops early leaves a log without its closing line, which
# check_flow.py rejects.
flow_checks: $(ECO_DIR)/eco.odb $(SRAM_LIB) $(SRAM_LEF)
	@rm -rf $(FLOW_CHECKS_DIR) && mkdir -p $(FLOW_CHECKS_DIR)
	@status=0 ; pids= ; \
	for entry in $(FLOW_MODES) ; do \
	    mode=$${entry%%:*} ; \
	    CHECK_DB=$(ECO_DIR)/eco.odb CHECK_SDC=$${entry#*:} \
	    CHECK_SPEF_SS=$(ECO_DIR)/ss.spef CHECK_SPEF_FF=$(ECO_DIR)/ff.spef \
	        $(RUN_PNR) flow/check_flow.tcl > $(FLOW_CHECKS_DIR)/$$mode.log 2>&1 & \
	    pids="$$pids $$!" ; \
	done ; \
	for pid in $$pids ; do wait $$pid || status=1 ; done ; \
	$(PYTHON) flow/check_flow.py --design $(DESIGN) --pending signoff/pending --drc $(ECO_DIR)/eco_drc.rpt \
	    $(foreach entry,$(FLOW_MODES),$(FLOW_CHECKS_DIR)/$(firstword $(subst :, ,$(entry))).log) || status=1 ; \
	exit $$status

# The gate must fail on logs with a negative slack, an unconstrained
# endpoint and a constraint that matches nothing, and pass the router
# violations that its pending list covers.
CHECK_FLOW_BAD := tests/cases/check_flow_bad

test_check_flow:
	@mkdir -p $(FLOW_CHECKS_DIR)
	@if $(PYTHON) flow/check_flow.py --design $(DESIGN) --pending $(CHECK_FLOW_BAD)/pending \
	        --drc $(CHECK_FLOW_BAD)/eco_drc.rpt $(CHECK_FLOW_BAD)/func.log $(CHECK_FLOW_BAD)/shift.log \
	        > $(FLOW_CHECKS_DIR)/check_flow_bad.log 2>&1 ; then \
	    cat $(FLOW_CHECKS_DIR)/check_flow_bad.log ; echo "check_flow passed a bad layout" ; exit 1 ; fi
	@for pattern in "FAIL setup_ss -0.214" "FAIL unconstrained_endpoints 2" "FAIL unmatched_constraints 1" \
	        "router_violations 3 .* listed under $(DESIGN):routing" ; do \
	    grep -q -e "$$pattern" $(FLOW_CHECKS_DIR)/check_flow_bad.log || \
	        { cat $(FLOW_CHECKS_DIR)/check_flow_bad.log ; echo "check_flow_bad: no '$$pattern'" ; exit 1 ; } ; \
	done
	@echo "check_flow rejects the bad logs"

# ---------------------------------------------------------------------------
# Equivalence of the final netlist and the RTL
# ---------------------------------------------------------------------------

# The final netlist has its scan chains stitched, so the scan outputs are
# left out of the comparison and scan_en and scan_mode are held at 0. The
# checker runs in the real build folder, as for the synthesized netlist.
FINAL_EQUIV_DIR    := $(BUILD_DIR)/equivalence_final
SCAN_OUTPUTS       := scan_out
FUNCTIONAL_HOLD    := scan_en=0 scan_mode=0
EQUIVALENCE_BUDGET ?= 1800

equivalence_final: $(ECO_DIR)/eco.odb $(SYNTH_DIR)/synth.v
	@rm -rf $(FINAL_EQUIV_DIR) && mkdir -p $(FINAL_EQUIV_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(FINAL_EQUIV_DIR)/inputs/stages
	$(PYTHON) $(EQUIVALENCE_JOB) --design $(DESIGN) --folder $(FINAL_EQUIV_DIR) --inputs inputs \
	    --reference "$(call run_reference,$(FINAL_EQUIV_DIR)/inputs/reference.v,$(FINAL_EQUIV_DIR)/findings.txt)" \
	    --netlist $(ECO_DIR)/final.v --remove-port $(SCAN_OUTPUTS) --constants $(FUNCTIONAL_HOLD) \
	    --libs $(SYNTH_LIBS) --clocks $(CLOCK_PORTS) \
	    --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET) > $(FINAL_EQUIV_DIR)/job.yaml
	cd $$(realpath $(FINAL_EQUIV_DIR)) && $(RUN_EQUIVALENCE) job.yaml > equivalence.log 2>&1 ; \
	    status=$$? ; tail -n 5 equivalence.log ; exit $$status

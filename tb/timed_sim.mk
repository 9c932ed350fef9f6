# ===========================================================================
# timed_sim.mk : final netlist simulated with SDF at ss and ff
# ===========================================================================

TIMED_DIR           ?= $(BUILD_DIR)/timed_sim_$(GRADE)
TIMED_CORNERS       ?= ss ff
TIMED_DB            ?= $(ECO_DIR)/eco.odb
TIMED_SPEF_DIR      ?= $(ECO_DIR)
TIMED_NETLIST       ?= $(ECO_DIR)/final.v
TIMED_SCOPE          = $(BENCH_TOP).dut
TIMED_TOPS           = $(BENCH_TOP) timed_hooks
TIMED_DESKEW_CYCLES ?= 12

# Cases and core period of the grade. The bench refuses a period that is not
# within 1% of its case's. At 8.0 ns the skew case keeps its markers at one
# phase of the core clock, and the sweep steps that phase across a lane cycle.
TIMED_CASES_125     := skew skew_sweep lane_reset
TIMED_CASES_108     := skew lane_reset
TIMED_CASE_DIR_125  := tests/cases_125
TIMED_CASE_DIR_108  := tests/cases
TIMED_CASES         ?= $(TIMED_CASES_$(GRADE))
TIMED_CASE_DIR      ?= $(TIMED_CASE_DIR_$(GRADE))
TIMED_PERIOD        ?= $(GRADE_PERIOD)

# The checks of D are turned off at the first stages of the Gray buses and
# of the other synchronizers.
# Both stages of a reset synchronizer see a reset pin released
# asynchronously, which is what they are built for, and a release inside
# their removal window would make them, and the domain behind them, unknown
# in simulation. Their recovery and removal checks are turned off too.
TIMED_RESET_SYNCS   ?= *reset_sync.capture* *reset_sync.settled*

# The first stages of the other synchronizers (a lane's running flag, the
# ring handshakes) sample asynchronously too, and lose their checks of D.
TIMED_SYNC_STAGES   ?= *_sync.capture*

ifeq ($(strip $(TIMED_DIR)),)
$(error TIMED_DIR is empty)
endif

.PHONY: timed_sim test_timed_sim

# ---------------------------------------------------------------------------
# Runs at each corner
# ---------------------------------------------------------------------------

# $(call timed_corner,CORNER) writes the SDF and the probes of one corner,
# runs the Gray-bus report and every case, and compares them. A failure adds
# to status and the next corner still runs.
define timed_corner
	dir=$(TIMED_DIR)/$(1) ; rm -rf $$dir ; mkdir -p $$dir ; \
	if ! CORE_PERIOD=$(TIMED_PERIOD) SDF_CORNER=$(1) SDF_DB=$(TIMED_DB) SDF_SPEF=$(TIMED_SPEF_DIR)/$(1).spef \
	        SDF_FILE=$$dir/$(1).sdf \
	        $(RUN_PNR) flow/write_sdf.tcl > $$dir/write_sdf.log 2>&1 ; then \
	    tail -n 5 $$dir/write_sdf.log ; echo "timed_sim $(1): FAIL, no SDF, see $$dir/write_sdf.log" ; status=1 ; \
	elif ! $(PYTHON) tb/timed_hooks.py --netlist $(TIMED_NETLIST) --sdf $$dir/$(1).sdf --sdf-out $$dir/$(1)_sim.sdf \
	        --hooks $$dir/timed_hooks.sv --counts $$dir/sdf_counts.txt --scope $(TIMED_SCOPE) \
	        --sram-cell $(SRAM_MASTER) --lanes $(GRAY_LANES) --width $(GRAY_WIDTH) \
	        --sync-stages $(foreach pattern,$(TIMED_SYNC_STAGES),'$(pattern)') \
	        --reset-syncs $(foreach pattern,$(TIMED_RESET_SYNCS),'$(pattern)') ; then \
	    echo "timed_sim $(1): FAIL, no probes" ; status=1 ; \
	else \
	    $(MAKE) --no-print-directory -o $(TIMED_DB) -o $(SRAM_LIB) report_gray_buses GRADE=$(GRADE) \
	        CHECK_CORNERS=$(1) GRAY_DB=$(TIMED_DB) GRAY_CLOCKS=propagated GRAY_SPEF=$(TIMED_SPEF_DIR)/$(1).spef \
	        CHECKS_DIR=$$dir ; \
	    runs= ; \
	    for case in $(TIMED_CASES) ; do \
	        start=$$(date +%s) ; \
	        $(call run_timed_simulation,$$dir/$(1)_sim.sdf,$(TIMED_SCOPE),$$dir/$$case.violations,$(TIMED_TOPS),$(CELL_MODELS)) \
	            $(BENCH_FILES) $(TIMED_NETLIST) \
	            tb/gray_probe.sv $$dir/timed_hooks.sv +test=$$case +cases=$(TIMED_CASE_DIR) \
	            +period_ns=$(TIMED_PERIOD) > $$dir/$$case.log 2>&1 ; \
	        echo "exit $$?" > $$dir/$$case.summary ; \
	        { $(call timed_sim_summary,$$dir/$$case.log,$$dir/$$case.violations) ; } >> $$dir/$$case.summary ; \
	        echo "timed_sim $(1) $$case: $$(( $$(date +%s) - start )) s, $$(grep -e '^BENCH' $$dir/$$case.log | tail -n 1)" ; \
	        runs="$$runs --run $$case $$dir/$$case.log $$dir/$$case.summary $(TIMED_CASE_DIR)/$$case" ; \
	    done ; \
	    $(PYTHON) tb/timed_compare.py --corner $(1) --report $$dir/gray_buses_$(1).rpt $$runs \
	        --lanes $(GRAY_LANES) --delay-limit $(GRAY_DELAY_LIMIT) --spread-limit $(GRAY_SPREAD_LIMIT) \
	        --deskew-cycles $(TIMED_DESKEW_CYCLES) \
	        --sdf-counts $$dir/sdf_counts.txt > $$dir/timed_sim_$(1).rpt ; \
	    result=$$? ; cat $$dir/timed_sim_$(1).rpt ; [ $$result -eq 0 ] || status=1 ; \
	fi
endef

timed_sim:
	@for file in $(TIMED_DB) $(TIMED_NETLIST) $(foreach corner,$(TIMED_CORNERS),$(TIMED_SPEF_DIR)/$(corner).spef) \
	        $(foreach case,$(TIMED_CASES),$(TIMED_CASE_DIR)/$(case)/setup.txt) ; do \
	    [ -f $$file ] || { echo "timed_sim: FAIL, $$file is missing" ; exit 1 ; } ; \
	done
	@status=0 ; \
	$(foreach corner,$(TIMED_CORNERS),$(call timed_corner,$(corner)) ; ) \
	exit $$status

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The comparison must reject a late bit, an unknown first-stage value, a
# timing check violation after the resets and a bus that never changed. The
# bad logs are of the skew case at 108 MHz.
TIMED_BAD      := tests/cases/timed_sim_bad
TIMED_BAD_CASE := tests/cases/skew

test_timed_sim:
	$(call expect_failure,timed_sim_bad,$(PYTHON) tb/timed_compare.py --corner ss \
	    --report $(TIMED_BAD)/gray_buses_ss.rpt --run skew $(TIMED_BAD)/skew.log $(TIMED_BAD)/skew.summary \
	    $(TIMED_BAD_CASE) --lanes $(GRAY_LANES) --delay-limit $(GRAY_DELAY_LIMIT) \
	    --spread-limit $(GRAY_SPREAD_LIMIT) --deskew-cycles $(TIMED_DESKEW_CYCLES) \
	    --sdf-counts $(TIMED_BAD)/sdf_counts.txt,lane0 write: outside the limits)
	@grep -q "lane0 write bit 1 is x at the first-stage D pin" $(CHECKS_DIR)/timed_sim_bad.log
	@grep -q "violation at peebles_hist_tb.dut.u_frame" $(CHECKS_DIR)/timed_sim_bad.log
	@grep -q "lane3 read: no launched change" $(CHECKS_DIR)/timed_sim_bad.log
	@echo "timed_sim_bad: late bit, unknown value, violation and silent bus all reported"

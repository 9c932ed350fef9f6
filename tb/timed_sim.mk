# ===========================================================================
# timed_sim.mk : final netlist simulated with SDF at ss and ff
# ===========================================================================

TIMED_DIR           ?= $(BUILD_DIR)/timed_sim_$(GRADE)
TIMED_CORNERS       ?= ss ff
TIMED_DB            ?= $(ECO_DIR)/eco.odb
TIMED_SPEF_DIR      ?= $(ECO_DIR)
TIMED_NETLIST       ?= $(ECO_DIR)/final.v
TIMED_SCOPE          = $(BENCH_TOP).dut
TIMED_DESKEW_CYCLES ?= 12

# Plusargs added to every case, such as +all_failures to run a failing case
# to its end
TIMED_PLUSARGS      ?=

# Probe files added to every case, each with a top module of its own name.
# NETLIST_NAMES makes them read the flat names of the final netlist
# (tb/frame_probe.sv).
TIMED_PROBES        ?=
TIMED_TOPS           = $(BENCH_TOP) timed_hooks $(basename $(notdir $(TIMED_PROBES)))

# Cases and core period of the grade. The bench refuses a period that is not
# within 1% of its case's. At 8.0 ns the skew case keeps its markers at one
# phase of the core clock, and the sweep steps that phase across a lane cycle.
# core_reset asserts the core reset alone in mid-traffic.
TIMED_CASES_125     := skew skew_sweep lane_reset core_reset
TIMED_CASES_108     := skew lane_reset core_reset
TIMED_CASE_DIR_125  := tests/cases_125
TIMED_CASE_DIR_108  := tests/cases
TIMED_CASES         ?= $(TIMED_CASES_$(GRADE))
TIMED_CASE_DIR      ?= $(TIMED_CASE_DIR_$(GRADE))
TIMED_PERIOD        ?= $(GRADE_PERIOD)

# The first stages of the Gray buses and of the other synchronizers lose
# their setup, hold, recovery and removal checks, so that they sample D at
# their clock pins (tb/timed_hooks.py gives the reason).
# Both stages of a reset synchronizer see a reset pin released
# asynchronously, which is what they are built for, and a release inside
# their removal window would make them, and the domain behind them, unknown
# in simulation. Their recovery and removal checks are turned off too.
TIMED_RESET_SYNCS   ?= *reset_sync.capture* *reset_sync.settled*

# The first stages of the other synchronizers (a lane's running flag, the
# ring handshakes) sample asynchronously too, and lose the same checks.
TIMED_SYNC_STAGES   ?= *_sync.capture*

# A flop without reset can see its D change close to its clock while the
# reset of its own domain clears the logic in front of it. With the rule on,
# such a violation between the assertion and the release of that reset pin
# is listed and does not fail, but only at a flop whose register bit make
# bench-unknown sets unknown (or forces to 0 and 1) after that pin falls,
# where the four-state runs show it written before it is read. The list of
# those registers is written from the RTL on every run, by the same target
# as bench-unknown, and matched to the netlist flops by name. Each flop's
# domain is the clock port that its clock pin traces to in the netlist.
TIMED_RESET_WINDOWS ?= on
TIMED_DOMAIN_RESETS ?= core_clk=rst_core_n lane0_clk=rst_lane0_n lane1_clk=rst_lane1_n \
                       lane2_clk=rst_lane2_n lane3_clk=rst_lane3_n
TIMED_UNKNOWN_DIR    = $(TIMED_DIR)/unknown
TIMED_WINDOW_ARGS    = $(foreach pair,$(TIMED_DOMAIN_RESETS),--domain-reset $(pair)) \
                       $(if $(filter on,$(TIMED_RESET_WINDOWS)),--reset-windows \
                       --registers $(TIMED_UNKNOWN_DIR)/registers.txt --scope $(TIMED_SCOPE))

ifeq ($(filter $(TIMED_RESET_WINDOWS),on off),)
$(error TIMED_RESET_WINDOWS=$(TIMED_RESET_WINDOWS) is neither on nor off)
endif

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
	        --hooks $$dir/timed_hooks.sv --counts $$dir/sdf_counts.txt --flops $$dir/flops.txt --scope $(TIMED_SCOPE) \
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
	            $(if $(TIMED_PROBES),-DNETLIST_NAMES) $(BENCH_FILES) $(TIMED_NETLIST) \
	            tb/gray_probe.sv $$dir/timed_hooks.sv $(TIMED_PROBES) +test=$$case +cases=$(TIMED_CASE_DIR) \
	            +period_ns=$(TIMED_PERIOD) $(TIMED_PLUSARGS) > $$dir/$$case.log 2>&1 ; \
	        echo "exit $$?" > $$dir/$$case.summary ; \
	        { $(call timed_sim_summary,$$dir/$$case.log,$$dir/$$case.violations) ; } >> $$dir/$$case.summary ; \
	        echo "timed_sim $(1) $$case: $$(( $$(date +%s) - start )) s, $$(grep -e '^BENCH' $$dir/$$case.log | tail -n 1)" ; \
	        runs="$$runs --run $$case $$dir/$$case.log $$dir/$$case.summary $(TIMED_CASE_DIR)/$$case" ; \
	    done ; \
	    $(PYTHON) tb/timed_compare.py --corner $(1) --report $$dir/gray_buses_$(1).rpt $$runs \
	        --lanes $(GRAY_LANES) --delay-limit $(GRAY_DELAY_LIMIT) --spread-limit $(GRAY_SPREAD_LIMIT) \
	        --deskew-cycles $(TIMED_DESKEW_CYCLES) \
	        --sdf-counts $$dir/sdf_counts.txt --flops $$dir/flops.txt $(TIMED_WINDOW_ARGS) > $$dir/timed_sim_$(1).rpt ; \
	    result=$$? ; cat $$dir/timed_sim_$(1).rpt ; [ $$result -eq 0 ] || status=1 ; \
	fi
endef

timed_sim:
	@for file in $(TIMED_DB) $(TIMED_NETLIST) $(foreach corner,$(TIMED_CORNERS),$(TIMED_SPEF_DIR)/$(corner).spef) \
	        $(foreach case,$(TIMED_CASES),$(TIMED_CASE_DIR)/$(case)/setup.txt) ; do \
	    [ -f $$file ] || { echo "timed_sim: FAIL, $$file is missing" ; exit 1 ; } ; \
	done
ifeq ($(TIMED_RESET_WINDOWS),on)
	@mkdir -p $(TIMED_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unknown-registers \
	    UNKNOWN_DIR=$(TIMED_UNKNOWN_DIR) > $(TIMED_DIR)/unknown.log 2>&1 || \
	    { tail -n 5 $(TIMED_DIR)/unknown.log ; echo "timed_sim: FAIL, no register list for the reset windows" ; exit 1 ; }
endif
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

# With the reset window rule on, a violation at a flop with reset inside the
# core reset window and one at a flop without reset after its release must
# each fail, and one at a flop without reset inside the window must pass.
# Two pointer bits launched by one edge after the release must fail, and two
# cleared just after an edge while the core reset is held must count as
# changes by reset. These inputs are of the ring case, whose core reset is
# asserted in mid-traffic. The frame probe's table must fail a frame whose
# first word comes one cycle later after its release than the others'.
TIMED_WINDOW_CASE := tests/cases/ring

# The rule reads the hand-made registers.txt, in which previous_word is
# disturbed by no pin and event_data_copy is not listed. A violation inside
# the window at either one must fail, each with its own reason, and so must
# the rule without a register list.
#
# $(call timed_window_compare,SUMMARY,OPTIONS[,LOG[,FLOPS[,no]]]), where no
# leaves out the register list
timed_window_compare = $(PYTHON) tb/timed_compare.py --corner ss --report $(TIMED_BAD)/gray_buses_ss.rpt \
                       --run ring $(TIMED_BAD)/$(or $(3),ring.log) $(TIMED_BAD)/$(1) $(TIMED_WINDOW_CASE) \
                       --lanes $(GRAY_LANES) --delay-limit $(GRAY_DELAY_LIMIT) --spread-limit $(GRAY_SPREAD_LIMIT) \
                       --deskew-cycles $(TIMED_DESKEW_CYCLES) --sdf-counts $(TIMED_BAD)/sdf_counts.txt \
                       --flops $(TIMED_BAD)/$(or $(4),flops.txt) $(if $(5),,$(TIMED_WINDOW_REGISTERS)) \
                       $(foreach pair,$(TIMED_DOMAIN_RESETS),--domain-reset $(pair)) $(2)
TIMED_WINDOW_REGISTERS = --registers $(TIMED_BAD)/registers.txt --scope $(TIMED_SCOPE)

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
	$(call expect_failure,timed_sim_reset_flop,$(call timed_window_compare,ring_reset_flop.summary,--reset-windows),inside the rst_core_n window .* at a flop with RESET_B)
	$(call expect_failure,timed_sim_after_release,$(call timed_window_compare,ring_after_release.summary,--reset-windows),at a flop without reset on core_clk. outside every rst_core_n window)
	$(call expect_failure,timed_sim_outside_set,$(call timed_window_compare,ring_outside_set.summary,--reset-windows,,flops_window.txt),inside the rst_core_n window .* at u_bank_1064_0.previous_word.3.. which the four-state runs do not set unknown at rst_core_n)
	$(call expect_failure,timed_sim_unmatched,$(call timed_window_compare,ring_unmatched.summary,--reset-windows,,flops_window.txt),inside the rst_core_n window .* at a flop without reset that matches no register of the four-state runs)
	$(call expect_failure,timed_sim_no_registers,$(call timed_window_compare,ring_window.summary,--reset-windows,,,no),the reset window rule has no --registers list)
	@for name in timed_sim_reset_flop timed_sim_after_release timed_sim_outside_set timed_sim_unmatched ; do \
	    [ $$(grep -c '^FAIL' $(CHECKS_DIR)/$$name.log) -eq 1 ] || { cat $(CHECKS_DIR)/$$name.log ; echo "$$name: failed for more than its own fault" ; exit 1 ; } ; \
	done
	@echo "timed_sim_window: violations in the window at a register outside the set and at an unmatched flop fail"
	$(call expect_failure,timed_sim_window_off,$(call timed_window_compare,ring_window.summary),violation at peebles_hist_tb.dut.u_crossbar.queue.314.)
	@$(call timed_window_compare,ring_window.summary,--reset-windows) > $(CHECKS_DIR)/timed_sim_window.log 2>&1 || \
	    { cat $(CHECKS_DIR)/timed_sim_window.log ; echo "timed_sim_window: the rule failed a violation inside the window" ; exit 1 ; }
	@grep -q "inside a reset window of their domain: 1" $(CHECKS_DIR)/timed_sim_window.log
	@echo "timed_sim_window: reset flop and late violation fail, the violation inside the window is listed and passes"
	$(call expect_failure,timed_sim_two_bits,$(call timed_window_compare,ring_window.summary,--reset-windows,ring_two_bits.log),lane0 write: 2 bits changed by launching edge 7381)
	@$(call timed_window_compare,ring_window.summary,--reset-windows,ring_held.log) > $(CHECKS_DIR)/timed_sim_held.log 2>&1 || \
	    { cat $(CHECKS_DIR)/timed_sim_held.log ; echo "timed_sim_held: a pointer cleared in a held reset failed" ; exit 1 ; }
	@grep -q " 2 changes by reset" $(CHECKS_DIR)/timed_sim_held.log
	@echo "timed_sim_held: two bits launched after the release fail, two bits cleared in a held reset pass"
	$(call expect_failure,frame_probe_latency,$(PYTHON) tb/frame_probe.py --case tests/cases_125/marker_loss_ring_counters \
	    --run ss $(TIMED_BAD)/frame_probe_latency.log,ss: the first word comes 68. 69 cycles after the release)

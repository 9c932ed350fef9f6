# ===========================================================================
# bench.mk : build and run the top-level testbench
# ===========================================================================

THREADS         ?= 4
BENCH_DIR       ?= build/bench
BENCH_TOP       := peebles_hist_tb
BENCH_FILES     := tb/sram_probe_pkg.sv tb/sram_model.sv tb/peebles_hist_tb.sv
BENCH_PERIOD_NS := 9.259
BENCH_RUNS      := workload latency skew swap marker_loss lane_reset core_reset \
                   ring config_change saturation short_frame align

# The package goes first, because its types are imported by every unit.
BENCH_RTL     ?= $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
BENCH_INCLUDE ?= $(RTL_INCLUDE)

# The clock gate cells in the RTL take the PDK's models.
BENCH_CELLS   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_BINARY  := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS)) bench-bad bench-deskew bench-deskew-bad

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# Same options as the sign-off build, so that both see the same bench.
BENCH_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                           -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                           -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                           -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
BENCH_VERILATOR_FLAGS   := $(BENCH_VERILATOR_OPTIONS) --top-module $(BENCH_TOP) -o $(BENCH_TOP) \
                           --Mdir $(BENCH_DIR)/obj

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) $(addprefix -I,$(BENCH_INCLUDE)) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(BENCH_DIR)/build.log ; exit 1 ; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes when nothing failed and its last line before the simulator's
# own closing lines is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@$(BENCH_BINARY) +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1 ; \
	    status=$$? ; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(BENCH_DIR)/$*.log | tail -n 1) ; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	       grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(BENCH_DIR)/$*.log ; then \
	        grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(BENCH_DIR)/$*.log | sed 's/^/$*: /' ; \
	        echo "$*: FAIL, see $(BENCH_DIR)/$*.log" ; exit 1 ; \
	    fi ; \
	    grep '^FIGURE ' $(BENCH_DIR)/$*.log | sed 's/^/$*: /' ; \
	    echo "$*: PASS"

bench: $(BENCH_BINARY)
	@failed= ; \
	for run in $(BENCH_RUNS) ; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed="$$failed $$run" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "bench runs failed:$$failed" ; exit 1 ; fi ; \
	echo "bench: all $(words $(BENCH_RUNS)) runs pass"

# ---------------------------------------------------------------------------
# Cases beyond the sign-off runs
# ---------------------------------------------------------------------------

# The sign-off command takes twelve runs a grade, and both lists are full.
# These cases run on the same bench build, each at its grade's period
# (GRADE:NAME, with 108 from tests/cases and 125 from tests/cases_125).
EXTRA_RUNS := 108:offset0_lag 125:offset0_lag_125 125:offset0_sweep \
              108:disparity 125:disparity 108:reset_sampling 125:reset_sampling \
              108:release_burst
EXTRA_DIR  := $(BENCH_DIR)/extra

.PHONY: bench-extra

bench-extra: $(BENCH_BINARY)
	@mkdir -p $(EXTRA_DIR) ; failed= ; \
	for run in $(EXTRA_RUNS) ; do \
	    grade=$${run%%:*} ; case=$${run#*:} ; \
	    if [ $$grade = 125 ] ; then cases=tests/cases_125 ; period=8.0 ; \
	    else cases=tests/cases ; period=$(BENCH_PERIOD_NS) ; fi ; \
	    log=$(EXTRA_DIR)/$${grade}_$$case.log ; \
	    $(BENCH_BINARY) +verilator+seed+1 +test=$$case +cases=$$cases +period_ns=$$period > $$log 2>&1 ; \
	    status=$$? ; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1) ; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	       grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log ; then \
	        grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log | sed "s|^|$$grade $$case: |" ; \
	        echo "$$grade $$case: FAIL, see $$log" ; failed="$$failed $$run" ; \
	    else \
	        grep '^FIGURE ' $$log | sed "s|^|$$grade $$case: |" ; echo "$$grade $$case: PASS" ; \
	    fi ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "bench-extra: runs failed:$$failed" ; exit 1 ; fi ; \
	echo "bench-extra: all $(words $(EXTRA_RUNS)) runs pass"

# ---------------------------------------------------------------------------
# Bad case
# ---------------------------------------------------------------------------

# The saturation case with a bounded word below the bins seen, DROPS bounds
# above the counts and a wrong event total, from the sed scripts in
# tests/cases/bench_bad/. The bench must report all three.
BENCH_BAD_CASE     := saturation
BENCH_BAD_DIR      := $(BENCH_DIR)/bad_cases
BENCH_BAD_SCRIPTS  := $(wildcard tests/cases/bench_bad/$(BENCH_BAD_CASE)/*.sed)
BENCH_BAD_MESSAGES := 'BENCH FAIL .* above its bound' 'BENCH FAIL .* expected 200 to 255' 'BENCH FAIL drop balance'

bench-bad: $(BENCH_BINARY)
	@rm -rf $(BENCH_BAD_DIR)
	@mkdir -p $(BENCH_BAD_DIR)
	@cp -r tests/cases/$(BENCH_BAD_CASE) $(BENCH_BAD_DIR)/
	@for script in $(BENCH_BAD_SCRIPTS) ; do \
	    file=$(BENCH_BAD_DIR)/$(BENCH_BAD_CASE)/$$(basename $$script .sed) ; \
	    sed -f $$script tests/cases/$(BENCH_BAD_CASE)/$$(basename $$script .sed) > $$file ; \
	    if cmp -s $$file tests/cases/$(BENCH_BAD_CASE)/$$(basename $$script .sed) ; then \
	        echo "bench-bad: $$script changes nothing" ; exit 1 ; fi ; \
	done
	@$(BENCH_BINARY) +verilator+seed+1 +test=$(BENCH_BAD_CASE) +cases=$(BENCH_BAD_DIR) +all_failures \
	    +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BAD_DIR)/$(BENCH_BAD_CASE).log 2>&1 ; \
	    for pattern in $(BENCH_BAD_MESSAGES) ; do \
	        grep -q -e "$$pattern" $(BENCH_BAD_DIR)/$(BENCH_BAD_CASE).log || \
	            { echo "bench-bad: no '$$pattern', see $(BENCH_BAD_DIR)/$(BENCH_BAD_CASE).log" ; exit 1 ; } ; \
	    done
	@grep -m 6 'BENCH FAIL' $(BENCH_BAD_DIR)/$(BENCH_BAD_CASE).log | sed 's/^/bench-bad: /'
	@echo "bench-bad: fails as expected on the bad case"

# ---------------------------------------------------------------------------
# Unit testbench of the deskew
# ---------------------------------------------------------------------------

# Lane resets first seen before, in and after a window's decision cycle, on
# every lane and in rejected, accepted and lone windows. The lane_reset case
# reaches that cycle on lane 3 alone and cannot tell which of its resets
# lands there. The window boundaries are measured from an empty FIFO and for
# a marker waiting behind a false one. In both kinds of window an event
# reaches its head from two cycles before the decision to one after it, on
# a lane that an accepted window leaves out and on an aligned lane in a
# rejected window. Queues of a left-out lane's events drain through an
# accepted decision, a waiting marker's lane carries events between and
# behind its markers, and an unaligned lane has events, queued or not, and
# its own marker in rejected windows. An entry stored in the cycle in which
# the only entry leaves, over a stale entry of the other kind, must take its
# head flag from the input. Those cases are checked entry by entry against
# the window rule applied to the cycles in which the entries entered.
DESKEW_TOP                                    := lane_deskew_tb
DESKEW_DIR                                    := $(BENCH_DIR)/deskew

# Each bad input is a sed script on the deskew, with the failure that the
# bench must report on it. lane_deskew_bad removes the lane reset from the
# held-marker term, lane_deskew_waiting_bad decides the window of a waiting
# marker one cycle early, lane_deskew_event_early_bad drops the event of a
# left-out lane that leaves in the cycle before the decision,
# lane_deskew_event_decision_bad lets an event leave in the decision cycle,
# lane_deskew_queued_bad counts the event queued behind a marker discarded
# on an unaligned lane, and lane_deskew_bypass_bad compares the head flag's
# bypass with the read pointer, so an entry stored as the only entry leaves
# takes the flag of its slot's stale content.
DESKEW_BAD_DIR                                := $(DESKEW_DIR)_bad
DESKEW_FAILURE_lane_deskew_bad                := BENCH FAIL .* marker counted
DESKEW_FAILURE_lane_deskew_waiting_bad        := BENCH FAIL .* window of a waiting marker takes
DESKEW_FAILURE_lane_deskew_event_early_bad    := BENCH FAIL .* event at a decision
DESKEW_FAILURE_lane_deskew_event_decision_bad := BENCH FAIL .* event at a decision
DESKEW_FAILURE_lane_deskew_queued_bad         := BENCH FAIL .* rejected window
DESKEW_FAILURE_lane_deskew_bypass_bad         := BENCH FAIL .* over a stale .*: the new

# $(call run_deskew,FOLDER,DESKEW_SOURCE) builds the unit bench in FOLDER and runs it
define run_deskew
	@mkdir -p $(1)
	@$(RUN_VERILATE) $(BENCH_VERILATOR_OPTIONS) --top-module $(DESKEW_TOP) -o $(DESKEW_TOP) --Mdir $(1)/obj \
	    $(BENCH_CELLS) rtl/peebles_pkg.sv rtl/clock_gate.sv $(2) tb/lane_deskew_tb.sv \
	    > $(1)/build.log 2>&1 || { grep -m 10 "%Error" $(1)/build.log ; exit 1 ; }
	@$(1)/obj/$(DESKEW_TOP) +verilator+seed+1 > $(1)/run.log 2>&1 ; true
endef

# $(call run_deskew_bad,NAME) runs the bench on the copy that tests/cases/NAME.sed makes
define run_deskew_bad
	@rm -rf $(DESKEW_BAD_DIR)/$(1)
	@mkdir -p $(DESKEW_BAD_DIR)/$(1)
	@sed -f tests/cases/$(1).sed rtl/lane_deskew.sv > $(DESKEW_BAD_DIR)/$(1)/lane_deskew.sv
	@if cmp -s $(DESKEW_BAD_DIR)/$(1)/lane_deskew.sv rtl/lane_deskew.sv ; then \
	    echo "deskew-bad: tests/cases/$(1).sed changes nothing" ; exit 1 ; fi
	$(call run_deskew,$(DESKEW_BAD_DIR)/$(1),$(DESKEW_BAD_DIR)/$(1)/lane_deskew.sv)
	@grep -q -e '$(DESKEW_FAILURE_$(1))' $(DESKEW_BAD_DIR)/$(1)/run.log || \
	    { echo "deskew-bad: no '$(DESKEW_FAILURE_$(1))' on $(1), see $(DESKEW_BAD_DIR)/$(1)/run.log" ; exit 1 ; }
	@grep -m 4 -e '$(DESKEW_FAILURE_$(1))' $(DESKEW_BAD_DIR)/$(1)/run.log | sed 's/^/deskew-bad: $(1): /'
endef

bench-deskew:
	$(call run_deskew,$(DESKEW_DIR),rtl/lane_deskew.sv)
	@last=$$(grep -v -e '^- ' -e '^ *$$' $(DESKEW_DIR)/run.log | tail -n 1) ; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(DESKEW_DIR)/run.log ; then \
	        grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(DESKEW_DIR)/run.log | sed 's/^/deskew: /' ; \
	        echo "deskew: FAIL, see $(DESKEW_DIR)/run.log" ; exit 1 ; \
	    fi
	@grep -e '^checked' -e '^window ' -e '^events ' $(DESKEW_DIR)/run.log | sed 's/^/deskew: /'
	@echo "deskew: PASS"

bench-deskew-bad:
	$(call run_deskew_bad,lane_deskew_bad)
	$(call run_deskew_bad,lane_deskew_waiting_bad)
	$(call run_deskew_bad,lane_deskew_event_early_bad)
	$(call run_deskew_bad,lane_deskew_event_decision_bad)
	$(call run_deskew_bad,lane_deskew_queued_bad)
	$(call run_deskew_bad,lane_deskew_bypass_bad)
	@echo "deskew-bad: fails as expected on all six bad deskews"

# ---------------------------------------------------------------------------
# Deskew probe
# ---------------------------------------------------------------------------

# The top-level bench with a probe bound to the deskew, run on the two cases
# with openings by a waiting marker. tb/deskew_probe.py reads each log with
# the case's marker placements and prints the cycle each marker reached,
# the pin spread of markers that met both ends of a waiting marker's window,
# and the events of left-out lanes around the decisions. Beyond the bench's
# own checks, which must pass, it is a measurement and checks nothing.
PROBE_DIR    := $(BENCH_DIR)/probe
PROBE_BINARY := $(PROBE_DIR)/obj/$(BENCH_TOP)
PROBE_RUNS   := 108:ring:tests/cases:9.259 125:skew_sweep:tests/cases_125:8.0

.PHONY: bench-probe

$(PROBE_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/deskew_probe.sv tb/bench.mk
	@mkdir -p $(PROBE_DIR)
	$(RUN_VERILATE) $(BENCH_VERILATOR_OPTIONS) --top-module $(BENCH_TOP) -o $(BENCH_TOP) --Mdir $(PROBE_DIR)/obj \
	    $(addprefix -I,$(BENCH_INCLUDE)) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) tb/deskew_probe.sv \
	    > $(PROBE_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(PROBE_DIR)/build.log ; exit 1 ; }

bench-probe: $(PROBE_BINARY)
	@logs= ; \
	for run in $(PROBE_RUNS) ; do \
	    grade=$${run%%:*} ; rest=$${run#*:} ; name=$${rest%%:*} ; rest=$${rest#*:} ; \
	    cases=$${rest%%:*} ; period=$${rest#*:} ; \
	    $(PROBE_BINARY) +verilator+seed+1 +test=$$name +cases=$$cases +period_ns=$$period \
	        > $(PROBE_DIR)/$$name.log 2>&1 ; \
	    if [ $$? -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(PROBE_DIR)/$$name.log ; then \
	        grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(PROBE_DIR)/$$name.log | sed "s/^/probe: $$name: /" ; \
	        echo "probe: FAIL, see $(PROBE_DIR)/$$name.log" ; exit 1 ; \
	    fi ; \
	    logs="$$logs $$grade:$$name:$(PROBE_DIR)/$$name.log" ; \
	done ; \
	$(PYTHON) tb/deskew_probe.py $$logs > $(PROBE_DIR)/tables.txt ; \
	status=$$? ; cat $(PROBE_DIR)/tables.txt ; exit $$status

# ---------------------------------------------------------------------------
# Reset window and ring timing probes
# ---------------------------------------------------------------------------

# Lane 0 with the deskew, and the ring node, driven across clock phases and
# reset times. tb/reset_window_probe.py prints which entries are counted
# around a lane reset and after a core reset, the time from the later reset
# release to the core's take of a set, and the ring cycle of the status
# copy. It is a measurement and checks nothing but that every run reports.
RESET_PROBE_DIR := $(BENCH_DIR)/reset_probe
RESET_PROBE_OPTIONS = $(BENCH_VERILATOR_OPTIONS) $(addprefix -I,$(BENCH_INCLUDE)) $(BENCH_CELLS) $(BENCH_RTL)

.PHONY: bench-reset-probe

$(RESET_PROBE_DIR)/lane/reset_window_probe: $(BENCH_RTL) tb/reset_window_probe.sv tb/bench.mk
	@mkdir -p $(RESET_PROBE_DIR)
	$(RUN_VERILATE) $(RESET_PROBE_OPTIONS) tb/reset_window_probe.sv --top-module reset_window_probe \
	    -o reset_window_probe --Mdir $(RESET_PROBE_DIR)/lane \
	    > $(RESET_PROBE_DIR)/build_lane.log 2>&1 || { grep -m 10 "%Error" $(RESET_PROBE_DIR)/build_lane.log ; exit 1 ; }

$(RESET_PROBE_DIR)/ring/ring_timing_probe: $(BENCH_RTL) tb/ring_timing_probe.sv tb/bench.mk
	@mkdir -p $(RESET_PROBE_DIR)
	$(RUN_VERILATE) $(RESET_PROBE_OPTIONS) tb/ring_timing_probe.sv --top-module ring_timing_probe \
	    -o ring_timing_probe --Mdir $(RESET_PROBE_DIR)/ring \
	    > $(RESET_PROBE_DIR)/build_ring.log 2>&1 || { grep -m 10 "%Error" $(RESET_PROBE_DIR)/build_ring.log ; exit 1 ; }

bench-reset-probe: $(RESET_PROBE_DIR)/lane/reset_window_probe $(RESET_PROBE_DIR)/ring/ring_timing_probe
	@$(PYTHON) tb/reset_window_probe.py $^ --threads $(THREADS) > $(RESET_PROBE_DIR)/tables.txt ; \
	    status=$$? ; cat $(RESET_PROBE_DIR)/tables.txt ; exit $$status

# ---------------------------------------------------------------------------
# Unit testbench of the events-lost bit
# ---------------------------------------------------------------------------

# The pins cannot place a loss in a given cycle of a frame boundary, so
# frame control, the status counters and the output format are driven
# directly. LOSS_STATUS names the status counters to build, so that
# bench-loss-bad can run the same target on a faulty copy.
LOSS_TOP    := loss_boundary_tb
LOSS_DIR    ?= $(BENCH_DIR)/loss
LOSS_STATUS ?= rtl/status_counters.sv
LOSS_RTL     = rtl/peebles_pkg.sv rtl/clock_gate.sv rtl/frame_control.sv $(LOSS_STATUS) rtl/output_format.sv
LOSS_BAD    := $(wildcard tests/cases/loss_boundary_bad/*.sed)

.PHONY: bench-loss bench-loss-bad

bench-loss:
	@mkdir -p $(LOSS_DIR)
	@$(RUN_VERILATE) $(BENCH_VERILATOR_OPTIONS) --top-module $(LOSS_TOP) -o $(LOSS_TOP) --Mdir $(LOSS_DIR)/obj \
	    $(BENCH_CELLS) $(LOSS_RTL) tests/$(LOSS_TOP).sv \
	    > $(LOSS_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(LOSS_DIR)/build.log ; exit 1 ; }
	@$(LOSS_DIR)/obj/$(LOSS_TOP) +verilator+seed+1 > $(LOSS_DIR)/run.log 2>&1 ; \
	    status=$$? ; \
	    last=$$(grep -v -e '^- ' -e '^ *$$' $(LOSS_DIR)/run.log | tail -n 1) ; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	       grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(LOSS_DIR)/run.log ; then \
	        grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(LOSS_DIR)/run.log | sed 's/^/loss: /' ; \
	        echo "loss: FAIL, see $(LOSS_DIR)/run.log" ; exit 1 ; \
	    fi
	@grep '^checked' $(LOSS_DIR)/run.log | sed 's/^/loss: /'
	@echo "loss: PASS"

# Each sed script in tests/cases/loss_boundary_bad/ makes one faulty copy
# of the status counters, and bench-loss must fail on every one of them.
bench-loss-bad:
	@if [ -z "$(LOSS_BAD)" ] ; then echo "loss-bad: no sed scripts in tests/cases/loss_boundary_bad" ; exit 1 ; fi
	@for script in $(LOSS_BAD) ; do \
	    name=$$(basename $$script .sed) ; \
	    folder=$(BENCH_DIR)/loss_bad/$$name ; \
	    rm -rf $$folder && mkdir -p $$folder ; \
	    sed -f $$script rtl/status_counters.sv > $$folder/status_counters.sv ; \
	    if cmp -s $$folder/status_counters.sv rtl/status_counters.sv ; then \
	        echo "loss-bad: $$script changes nothing" ; exit 1 ; fi ; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-loss \
	           LOSS_DIR=$$folder LOSS_STATUS=$$folder/status_counters.sv > $$folder/make.log 2>&1 ; then \
	        echo "loss-bad: the bench passed $$name, see $$folder/run.log" ; exit 1 ; fi ; \
	    if ! grep -q 'BENCH FAIL' $$folder/run.log 2>/dev/null ; then \
	        cat $$folder/make.log ; echo "loss-bad: $$name failed without a BENCH FAIL" ; exit 1 ; fi ; \
	    grep -m 3 'BENCH FAIL' $$folder/run.log | sed "s/^/loss-bad: $$name: /" ; \
	done
	@echo "loss-bad: fails as expected on every faulty copy"

# ---------------------------------------------------------------------------
# Faulty status counters
# ---------------------------------------------------------------------------

# Each sed script in tests/cases/counters_bad/ makes one faulty copy of the
# status counters, which must fail the counters read after the lane reset
# sweep at both grades. The failure must be a bounded ring byte, since the
# sweep's counters are read as bounds.
COUNTERS_BAD       := $(wildcard tests/cases/counters_bad/*.sed)
COUNTERS_BAD_DIR   := $(BENCH_DIR)/counters_bad
COUNTERS_BAD_RUNS  := ring:tests/cases:9.259 lane_reset:tests/cases_125:8.0
COUNTERS_BAD_FAULT := BENCH FAIL ring edge [0-9]*: ring byte [0-9]* expected [0-9]* to [0-9]*

.PHONY: bench-counters-bad

bench-counters-bad:
	@if [ -z "$(COUNTERS_BAD)" ] ; then echo "counters-bad: no sed scripts in tests/cases/counters_bad" ; exit 1 ; fi
	@for script in $(COUNTERS_BAD) ; do \
	    name=$$(basename $$script .sed) ; \
	    folder=$(COUNTERS_BAD_DIR)/$$name ; \
	    rm -rf $$folder && mkdir -p $$folder ; \
	    sed -f $$script rtl/status_counters.sv > $$folder/status_counters.sv ; \
	    if cmp -s $$folder/status_counters.sv rtl/status_counters.sv ; then \
	        echo "counters-bad: $$script changes nothing" ; exit 1 ; fi ; \
	    $(RUN_VERILATE) $(BENCH_VERILATOR_OPTIONS) --top-module $(BENCH_TOP) -o $(BENCH_TOP) --Mdir $$folder/obj \
	        $(addprefix -I,$(BENCH_INCLUDE)) $(BENCH_CELLS) \
	        $(patsubst rtl/status_counters.sv,$$folder/status_counters.sv,$(BENCH_RTL)) $(BENCH_FILES) \
	        > $$folder/build.log 2>&1 || { grep -m 10 "%Error" $$folder/build.log ; exit 1 ; } ; \
	    for run in $(COUNTERS_BAD_RUNS) ; do \
	        case=$${run%%:*} ; rest=$${run#*:} ; cases=$${rest%%:*} ; period=$${rest#*:} ; \
	        log=$$folder/$$case.$$period.log ; \
	        $$folder/obj/$(BENCH_TOP) +verilator+seed+1 +test=$$case +cases=$$cases +period_ns=$$period +all_failures \
	            > $$log 2>&1 ; \
	        if ! grep -q -e '$(COUNTERS_BAD_FAULT)' $$log ; then \
	            echo "counters-bad: $$name passed the counters of $$cases/$$case, see $$log" ; exit 1 ; fi ; \
	        grep -m 1 -e '$(COUNTERS_BAD_FAULT)' $$log | sed "s|^|counters-bad: $$name: $$cases/$$case: |" ; \
	    done ; \
	done
	@echo "counters-bad: fails as expected on every faulty copy"

# ---------------------------------------------------------------------------
# Unknowns at reset assertion
# ---------------------------------------------------------------------------

# A reset assertion cannot change a register without reset by itself. It can
# move that register's D input or its clock gate's enable when a register
# that the pin clears lies in the input's cone, and the register may then
# capture any value at the next edges of its own clock. Every such register
# is set unknown right after each of the first two edges after the pin
# falls, and registers outside those cones are left alone. The bench must
# pass on every case with such a fall, at both grades. UNKNOWN_ALL=1 runs
# every case, and UNKNOWN_CASES (GRADE:NAME ...) runs the cases named.
YOSYS          ?= yosys
UNKNOWN_DIR    ?= $(BENCH_DIR)/unknown
UNKNOWN_RTL    ?= $(BENCH_RTL)
UNKNOWN_TOP    := unknown_inject
UNKNOWN_MODULE  = $(UNKNOWN_DIR)/$(UNKNOWN_TOP).sv
UNKNOWN_PLAN    = $(UNKNOWN_DIR)/plan.txt
UNKNOWN_PINS   ?= rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_ring_n
UNKNOWN_TIES   := scan_mode=0 scan_en=0
UNKNOWN_GRADES := 108:tests/cases:9.259 125:tests/cases_125:8.0
UNKNOWN_ALL    ?=
UNKNOWN_CASES  ?=

# The registers are found in the RTL as elaborated after proc, with the cells
# and the SRAM macro as black boxes.
UNKNOWN_CELL_STUBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
UNKNOWN_ELABORATE   = read_verilog -lib $(UNKNOWN_CELL_STUBS) ; read_liberty -lib $(SRAM_KIT_LIB) ; \
                      read_slang -DFUNCTIONAL --keep-hierarchy --top $(DESIGN) \
                      $(UNKNOWN_RTL) ; proc ; memory_collect ; flatten -scopename ; write_json $(UNKNOWN_DIR)/design.json

.PHONY: unknown-registers bench-unknown bench-unknown-bad

# Elaboration and the list of registers, written again on every run. The
# timed run's reset window rule reads the same registers.txt.
unknown-registers:
	@rm -rf $(UNKNOWN_DIR)
	@mkdir -p $(UNKNOWN_DIR)
	@$(YOSYS) -q -l $(UNKNOWN_DIR)/elaborate.log -p "$(UNKNOWN_ELABORATE)" > /dev/null 2>&1 || \
	    { grep -i -m 10 error $(UNKNOWN_DIR)/elaborate.log ; echo "unknown: elaboration failed" ; exit 1 ; }
	@$(PYTHON) tb/unknown_inject.py generate --netlist $(UNKNOWN_DIR)/design.json --top $(DESIGN) \
	    --scope $(BENCH_TOP).dut $(addprefix --pin ,$(UNKNOWN_PINS)) $(addprefix --tie ,$(UNKNOWN_TIES)) \
	    --module $(UNKNOWN_TOP) --out $(UNKNOWN_MODULE) --plan $(UNKNOWN_PLAN) --list $(UNKNOWN_DIR)/registers.txt \
	    > $(UNKNOWN_DIR)/counts.txt ; \
	    status=$$? ; cat $(UNKNOWN_DIR)/counts.txt ; exit $$status

# A case whose falls disturb a two-valued register runs once with it at 0
# and once at 1, and any other case runs once.
bench-unknown: unknown-registers
	@runs= ; \
	for grade in $(UNKNOWN_GRADES) ; do \
	    name=$${grade%%:*} ; rest=$${grade#*:} ; folder=$${rest%%:*} ; \
	    for resets in $$folder/*/resets.txt ; do \
	        case=$$(basename $$(dirname $$resets)) ; \
	        if [ -n "$(UNKNOWN_CASES)" ] ; then \
	            echo " $(UNKNOWN_CASES) " | grep -q " $$name:$$case " || continue ; \
	        elif [ -z "$(UNKNOWN_ALL)" ] ; then \
	            awk -v pins=" $(UNKNOWN_PINS) " '!/^\/\// && $$1 > 0 && $$3 == 0 && index(pins, " " $$2 " ") { found = 1 } \
	                END { exit !found }' $$resets || continue ; \
	        fi ; \
	        values=$$($(PYTHON) tb/unknown_inject.py values --plan $(UNKNOWN_PLAN) --resets $$resets) || \
	            { echo "unknown: $$values" ; exit 1 ; } ; \
	        for value in $$values ; do runs="$$runs $$grade:$$case:$$value" ; done ; \
	    done ; \
	done ; \
	if [ -z "$$runs" ] ; then echo "unknown: no case to run" ; exit 1 ; fi ; \
	failed= ; \
	for run in $$runs ; do \
	    name=$${run%%:*} ; rest=$${run#*:} ; folder=$${rest%%:*} ; rest=$${rest#*:} ; \
	    period=$${rest%%:*} ; rest=$${rest#*:} ; case=$${rest%%:*} ; value=$${rest#*:} ; \
	    label=$${name}_$$case ; setting= ; \
	    [ "$$value" = - ] || { label=$${label}_$$value ; setting=+two_valued=$$value ; } ; \
	    log=$(UNKNOWN_DIR)/$$label.log ; \
	    start=$$(date +%s) ; \
	    $(call run_four_state_simulation,$(BENCH_TOP) $(UNKNOWN_TOP)) -DFUNCTIONAL -DUNIT_DELAY= \
	        $(BENCH_CELLS) $(UNKNOWN_RTL) $(BENCH_FILES) $(UNKNOWN_MODULE) \
	        +test=$$case +cases=$$folder +period_ns=$$period $$setting +all_failures > $$log 2>&1 ; \
	    status=$$? ; \
	    seconds=$$(( $$(date +%s) - start )) ; \
	    $(PYTHON) tb/unknown_inject.py check --plan $(UNKNOWN_PLAN) --resets $$folder/$$case/resets.txt \
	        --log $$log --value $$value > $(UNKNOWN_DIR)/$$label.check ; \
	    injected=$$? ; \
	    verdict=$$(grep -e '^BENCH PASS$$' -e '^BENCH FAIL [0-9]* checks failed$$' $$log | tail -n 1) ; \
	    if [ $$status -ne 0 ] || [ $$injected -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || \
	       grep -q 'BENCH FAIL' $$log ; then \
	        failed="$$failed $$name:$$case:$$value" ; \
	        grep -v ' injections for ' $(UNKNOWN_DIR)/$$label.check | head -n 3 | sed "s/^/unknown $$name $$case $$value: /" ; \
	        grep -m 3 'BENCH FAIL' $$log | sed "s/^/unknown $$name $$case $$value: /" ; \
	    fi ; \
	    echo "unknown $$name $$case $$value: $$(tail -n 1 $(UNKNOWN_DIR)/$$label.check | sed 's/^unknown_inject: //'), \
	        $${verdict:-no verdict}, exit $$status, $$seconds s" | tr -s ' ' | tee -a $(UNKNOWN_DIR)/results.txt ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "unknown: FAIL on$$failed, see $(UNKNOWN_DIR)" ; exit 1 ; fi ; \
	set -- $$runs ; echo "unknown: PASS on $$# runs"

# Each bad copy is a sed script in tests/cases/unknown_bad/ on one RTL file.
# Without the injection the bench must pass it on its case. With it, every
# run named as failing must fail with its own failure, after the pin's
# injections at edge 2 and with every injection as planned, and every run
# named as passing must pass. Runs are named GRADE_CASE, with _0 or _1 for
# the value of the two-valued registers.
UNKNOWN_BAD_DIR     := $(BENCH_DIR)/unknown_bad
UNKNOWN_BAD_UNKNOWN := BENCH FAIL .* got [0-9a-f]*[xX]

# frame 0 opens on config_current after a core reset
UNKNOWN_BAD_FILE_config_read         := rtl/config_ring.sv
UNKNOWN_BAD_RUN_config_read          := 108:core_reset
UNKNOWN_BAD_PIN_config_read          := rst_core_n
UNKNOWN_BAD_FAILURE_config_read      := BENCH FAIL core edge [0-9]*: output word [0-9]* expected
UNKNOWN_BAD_FAILING_config_read      := 108_core_reset
UNKNOWN_BAD_PASSING_config_read      :=

# the decoder's pending flag without reset
UNKNOWN_BAD_FILE_lane_pending        := rtl/lane_decode.sv
UNKNOWN_BAD_RUN_lane_pending         := 108:lane_reset
UNKNOWN_BAD_PIN_lane_pending         := rst_lane[0-3]_n
UNKNOWN_BAD_FAILURE_lane_pending     := $(UNKNOWN_BAD_UNKNOWN)
UNKNOWN_BAD_FAILING_lane_pending     := 108_lane_reset_0 108_lane_reset_1
UNKNOWN_BAD_PASSING_lane_pending     :=

# the pending buffer sent again after a ring reset
UNKNOWN_BAD_FILE_ring_resend         := rtl/config_ring.sv
UNKNOWN_BAD_RUN_ring_resend          := 108:ring
UNKNOWN_BAD_PIN_ring_resend          := rst_ring_n
UNKNOWN_BAD_FAILURE_ring_resend      := $(UNKNOWN_BAD_UNKNOWN)
UNKNOWN_BAD_FAILING_ring_resend      := 108_ring_0 108_ring_1
UNKNOWN_BAD_PASSING_ring_resend      :=

# code errors dropped in a lane reset counted as lost
UNKNOWN_BAD_FILE_entry_valid_lost    := rtl/lane_deskew.sv
UNKNOWN_BAD_RUN_entry_valid_lost     := 108:lane_reset
UNKNOWN_BAD_PIN_entry_valid_lost     := rst_lane[0-3]_n
UNKNOWN_BAD_FAILURE_entry_valid_lost := $(UNKNOWN_BAD_UNKNOWN)
UNKNOWN_BAD_FAILING_entry_valid_lost := 108_lane_reset_1
UNKNOWN_BAD_PASSING_entry_valid_lost := 108_lane_reset_0

# $(call unknown_bad_rtl,NAME) is the RTL with NAME's copy in place of its file
unknown_bad_rtl = $(patsubst $(UNKNOWN_BAD_FILE_$(1)),$(UNKNOWN_BAD_DIR)/$(1)/$(notdir $(UNKNOWN_BAD_FILE_$(1))),$(BENCH_RTL))

# $(call run_unknown_bad,NAME) runs one bad copy without and with the injection
define run_unknown_bad
	@rm -rf $(UNKNOWN_BAD_DIR)/$(1)
	@mkdir -p $(UNKNOWN_BAD_DIR)/$(1)
	@sed -f tests/cases/unknown_bad/$(1).sed $(UNKNOWN_BAD_FILE_$(1)) \
	    > $(UNKNOWN_BAD_DIR)/$(1)/$(notdir $(UNKNOWN_BAD_FILE_$(1)))
	@if cmp -s $(UNKNOWN_BAD_DIR)/$(1)/$(notdir $(UNKNOWN_BAD_FILE_$(1))) $(UNKNOWN_BAD_FILE_$(1)) ; then \
	    echo "unknown-bad: tests/cases/unknown_bad/$(1).sed changes nothing" ; exit 1 ; fi
	@grade=$(firstword $(subst :, ,$(UNKNOWN_BAD_RUN_$(1)))) ; case=$(lastword $(subst :, ,$(UNKNOWN_BAD_RUN_$(1)))) ; \
	    setting=$$(echo $(UNKNOWN_GRADES) | tr ' ' '\n' | grep "^$$grade:") ; \
	    rest=$${setting#*:} ; folder=$${rest%%:*} ; period=$${rest#*:} ; \
	    $(call run_four_state_simulation,$(BENCH_TOP)) -DFUNCTIONAL -DUNIT_DELAY= \
	        $(BENCH_CELLS) $(call unknown_bad_rtl,$(1)) $(BENCH_FILES) \
	        +test=$$case +cases=$$folder +period_ns=$$period > $(UNKNOWN_BAD_DIR)/$(1)/plain.log 2>&1 ; \
	    status=$$? ; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(UNKNOWN_BAD_DIR)/$(1)/plain.log || \
	       grep -q 'BENCH FAIL' $(UNKNOWN_BAD_DIR)/$(1)/plain.log ; then \
	        grep -m 3 'BENCH FAIL' $(UNKNOWN_BAD_DIR)/$(1)/plain.log | sed 's/^/unknown-bad: $(1): /' ; \
	        echo "unknown-bad: $(1): the bench without the injection fails the copy, see $(UNKNOWN_BAD_DIR)/$(1)/plain.log" ; \
	        exit 1 ; \
	    fi ; \
	    echo "unknown-bad: $(1): $$grade $$case without the injection: BENCH PASS"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-unknown \
	    UNKNOWN_DIR=$(UNKNOWN_BAD_DIR)/$(1)/inject UNKNOWN_RTL="$(call unknown_bad_rtl,$(1))" \
	    UNKNOWN_CASES=$(UNKNOWN_BAD_RUN_$(1)) > $(UNKNOWN_BAD_DIR)/$(1)/inject.log 2>&1 ; true
	@for run in $(UNKNOWN_BAD_PASSING_$(1)) ; do \
	    log=$(UNKNOWN_BAD_DIR)/$(1)/inject/$$run.log ; \
	    if ! grep -q '^BENCH PASS$$' $$log 2>/dev/null || grep -q 'BENCH FAIL' $$log || \
	       [ "$$(wc -l < $(UNKNOWN_BAD_DIR)/$(1)/inject/$$run.check 2>/dev/null)" != 1 ] ; then \
	        tail -n 5 $(UNKNOWN_BAD_DIR)/$(1)/inject.log ; \
	        echo "unknown-bad: $(1): run $$run should pass, see $$log" ; exit 1 ; fi ; \
	    echo "unknown-bad: $(1): $$run with the injection: BENCH PASS" ; \
	done
	@for run in $(UNKNOWN_BAD_FAILING_$(1)) ; do \
	    log=$(UNKNOWN_BAD_DIR)/$(1)/inject/$$run.log ; \
	    if ! grep -q -e '$(UNKNOWN_BAD_FAILURE_$(1))' $$log 2>/dev/null || \
	       ! grep -q '^unknown_inject: [0-9]* ps $(UNKNOWN_BAD_PIN_$(1)) edge 2 ' $$log || \
	       [ "$$(wc -l < $(UNKNOWN_BAD_DIR)/$(1)/inject/$$run.check 2>/dev/null)" != 1 ] ; then \
	        tail -n 5 $(UNKNOWN_BAD_DIR)/$(1)/inject.log ; \
	        echo "unknown-bad: $(1): run $$run did not fail with '$(UNKNOWN_BAD_FAILURE_$(1))' after its injections" ; \
	        exit 1 ; fi ; \
	    grep -m 1 '^unknown_inject: [0-9]* ps $(UNKNOWN_BAD_PIN_$(1)) edge 2 ' $$log | sed "s/^/unknown-bad: $(1): $$run: /" ; \
	    grep -m 1 -e '$(UNKNOWN_BAD_FAILURE_$(1))' $$log | sed "s/^/unknown-bad: $(1): $$run: /" ; \
	done
endef

bench-unknown-bad:
	$(call run_unknown_bad,config_read)
	$(call run_unknown_bad,lane_pending)
	$(call run_unknown_bad,ring_resend)
	$(call run_unknown_bad,entry_valid_lost)
	@echo "unknown-bad: fails as expected on all four bad copies"

# ===========================================================================
# checks.mk : project checks beyond the sign-off command
# ===========================================================================

# A test target reruns a check with the settings of a case file, which must
# come ahead of the defaults below.
ifneq ($(CHECK_CASE),)
include $(CHECK_CASE)
endif

# Each speed grade has its own folder, and the checks time the functional
# constraints at the grade's core period.
CHECKS_DIR    ?= $(BUILD_DIR)/checks_$(GRADE)
CHECK_CORNERS ?= ss ff
CELL_MODELS   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL    := $(CHECKS_DIR)/$(SRAM_MASTER).v

.PHONY: checks report_clocks report_gray_buses reset_xcheck reset_xcheck_netlist scan_shift \
        test_checks test_report_clocks test_report_gray_buses test_reset_xcheck test_scan_shift \
        test_port_duty

checks: report_clocks report_gray_buses reset_xcheck scan_shift

# $(call expect_failure,NAME,COMMAND,PATTERN) passes when COMMAND fails and
# its output holds PATTERN.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1 ; then \
	    tail -n 20 $(CHECKS_DIR)/$(1).log ; echo "$(1): the check passed a bad input" ; exit 1 ; fi
	@grep -q -e '$(3)' $(CHECKS_DIR)/$(1).log || \
	    { tail -n 20 $(CHECKS_DIR)/$(1).log ; echo "$(1): failed without '$(3)'" ; exit 1 ; }
	@echo "$(1): fails as expected on the bad input"
endef

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The trees are measured on the probe's copy of the placed design until the
# flow has a clock tree stage of its own.
CLOCK_DB     ?= $(CTS_PROBE_DIR)/cts_probe.odb
CLOCK_SPEF   ?=

# Skew and insertion delay limits in ns. ring_clk has none and is reported.
CLOCK_LIMITS ?= core_clk  0.6 4.5 \
                lane0_clk 0.5 3.5 \
                lane1_clk 0.5 3.5 \
                lane2_clk 0.5 3.5 \
                lane3_clk 0.5 3.5

# Largest distance in um from a macro clock pin to its clock gate
CLOCK_GATE_DISTANCE ?= 40

report_clocks: $(SRAM_LIB)
	@mkdir -p $(CHECKS_DIR)
	@status=0 ; \
	for corner in $(CHECK_CORNERS) ; do \
	    rm -f $(CHECKS_DIR)/clocks_$$corner.rpt ; \
	    CHECK_CORNER=$$corner CORE_PERIOD=$(GRADE_PERIOD) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF="$(CLOCK_SPEF)" \
	    CLOCK_LIMITS="$(CLOCK_LIMITS)" CLOCK_GATE_DISTANCE=$(CLOCK_GATE_DISTANCE) CLOCK_REPORT=$(CHECKS_DIR)/clocks_$$corner.rpt \
	        $(RUN_PNR) flow/report_clocks.tcl > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 || status=1 ; \
	    grep -q "^report_clocks $$corner: pass$$" $(CHECKS_DIR)/clocks_$$corner.rpt 2>/dev/null || status=1 ; \
	    grep "^report_clocks $$corner:" $(CHECKS_DIR)/clocks_$$corner.log || \
	        { tail -n 5 $(CHECKS_DIR)/clocks_$$corner.log ; echo "report_clocks $$corner: did not run" ; } ; \
	done ; \
	exit $$status

test_report_clocks: $(SRAM_LIB)
	$(call expect_failure,report_clocks_tight,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    report_clocks CHECK_CASE=tests/cases/report_clocks_tight.mk CHECKS_DIR=$(CHECKS_DIR)/report_clocks_tight,core_clk skew .* over 0.050 ns)
	@grep -q "lane0_clk insertion delay .* over 0.100 ns" $(CHECKS_DIR)/report_clocks_tight/clocks_ss.rpt
	@grep -q "clk0 is .* um from its gate, over 1.0 um" $(CHECKS_DIR)/report_clocks_tight/clocks_ss.rpt
	@echo "report_clocks_tight: skew, insertion and gate distance limits enforced"

# ---------------------------------------------------------------------------
# Gray pointer buses
# ---------------------------------------------------------------------------

# The placed design has ideal clocks and estimated parasitics. The routed
# design takes GRAY_DB, GRAY_SPEF and GRAY_CLOCKS=propagated.
GRAY_DB           ?= $(PLACE_DIR)/place.odb
GRAY_SPEF         ?=
GRAY_CLOCKS       ?= ideal
GRAY_LANES        ?= 0 1 2 3
GRAY_WIDTH        ?= 4
GRAY_DELAY_LIMIT  ?= 6.0
GRAY_SPREAD_LIMIT ?= 1.5

report_gray_buses: $(SRAM_LIB) $(GRAY_DB)
	@mkdir -p $(CHECKS_DIR)
	@status=0 ; \
	for corner in $(CHECK_CORNERS) ; do \
	    rm -f $(CHECKS_DIR)/gray_buses_$$corner.rpt ; \
	    CHECK_CORNER=$$corner CORE_PERIOD=$(GRADE_PERIOD) GRAY_DB=$(GRAY_DB) GRAY_SPEF="$(GRAY_SPEF)" \
	    GRAY_CLOCKS=$(GRAY_CLOCKS) \
	    GRAY_LANES="$(GRAY_LANES)" GRAY_WIDTH=$(GRAY_WIDTH) GRAY_DELAY_LIMIT=$(GRAY_DELAY_LIMIT) \
	    GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) GRAY_REPORT=$(CHECKS_DIR)/gray_buses_$$corner.rpt \
	        $(RUN_PNR) flow/report_gray_buses.tcl > $(CHECKS_DIR)/gray_buses_$$corner.log 2>&1 || status=1 ; \
	    grep -q "^report_gray_buses $$corner: pass$$" $(CHECKS_DIR)/gray_buses_$$corner.rpt 2>/dev/null || status=1 ; \
	    grep "^report_gray_buses $$corner:" $(CHECKS_DIR)/gray_buses_$$corner.log || \
	        { tail -n 5 $(CHECKS_DIR)/gray_buses_$$corner.log ; echo "report_gray_buses $$corner: did not run" ; } ; \
	done ; \
	exit $$status

test_report_gray_buses: $(SRAM_LIB) $(GRAY_DB)
	$(call expect_failure,report_gray_buses_bad,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    report_gray_buses CHECK_CASE=tests/cases/report_gray_buses_bad.mk CHECK_CORNERS=ss \
	    CHECKS_DIR=$(CHECKS_DIR)/report_gray_buses_bad,lane4 write: no registers)
	@grep -q "spread .* over 0.010 ns" $(CHECKS_DIR)/report_gray_buses_bad/gray_buses_ss.rpt
	@echo "report_gray_buses_bad: missing bus and spread both reported"

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

# The PDK's SRAM model prints every access unless VERBOSE is 0.
$(SRAM_MODEL): $(SRAM_DIR)/verilog/$(SRAM_MASTER).v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

RESET_XCHECK_CASE    ?= tests/cases/workload
RESET_XCHECK_NETLIST ?= $(SYNTH_DIR)/synth.v

# $(call reset_xcheck,NAME,DESIGN FILES)
define reset_xcheck
	@mkdir -p $(CHECKS_DIR)
	@$(RUN_SIMULATION) -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODEL) \
	    $(2) tests/reset_xcheck_tb.sv +case=$(RESET_XCHECK_CASE) +core_period_ns=$(GRADE_PERIOD) \
	    > $(CHECKS_DIR)/$(1).log 2>&1 ; \
	    status=$$? ; \
	    grep -e '^UNKNOWN' -e '^reset_xcheck:' -e '^RESET XCHECK' $(CHECKS_DIR)/$(1).log ; \
	    if [ $$status -ne 0 ] || ! grep -q '^RESET XCHECK PASS$$' $(CHECKS_DIR)/$(1).log ; then \
	        tail -n 5 $(CHECKS_DIR)/$(1).log ; echo "$(1): FAIL, see $(CHECKS_DIR)/$(1).log" ; exit 1 ; fi
endef

reset_xcheck: $(SRAM_MODEL)
	$(call reset_xcheck,reset_xcheck,$(RTL_FILES))

reset_xcheck_netlist: $(SRAM_MODEL) $(RESET_XCHECK_NETLIST)
	$(call reset_xcheck,reset_xcheck_netlist,$(RESET_XCHECK_NETLIST))

test_reset_xcheck: $(SRAM_MODEL)
	$(call expect_failure,reset_xcheck_bad,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    reset_xcheck_netlist RESET_XCHECK_NETLIST=tests/cases/reset_xcheck_bad/peebles_hist.v \
	    CHECKS_DIR=$(CHECKS_DIR)/reset_xcheck_bad,UNKNOWN out_valid)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Shift mode holds scan_en and scan_mode high and every reset released.
SCAN_CHAIN_FILE ?= $(PLACE_DIR)/scan_chains.txt
SCAN_NETLIST    ?= $(PLACE_DIR)/place.v
SCAN_TOP        ?= $(DESIGN)
SCAN_HOLD       ?= scan_en=1 scan_mode=1 rst_core_n=1 rst_ring_n=1 \
                   rst_lane0_n=1 rst_lane1_n=1 rst_lane2_n=1 rst_lane3_n=1

# $(call scan_shift,NAME,CHAINS,NETLIST,TOP,HOLD)
define scan_shift
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/scan_shift_tb.py --chains $(2) --netlist $(3) --top $(4) --hold $(5) \
	    --out $(CHECKS_DIR)/$(1)_tb.sv
	@$(RUN_SIMULATION) -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODEL) \
	    $(3) $(CHECKS_DIR)/$(1)_tb.sv > $(CHECKS_DIR)/$(1).log 2>&1 ; \
	    status=$$? ; \
	    grep -e '^chain ' -e '^SCAN SHIFT' $(CHECKS_DIR)/$(1).log ; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$$' $(CHECKS_DIR)/$(1).log ; then \
	        tail -n 5 $(CHECKS_DIR)/$(1).log ; echo "$(1): FAIL, see $(CHECKS_DIR)/$(1).log" ; exit 1 ; fi
endef

scan_shift: $(SRAM_MODEL)
	$(call scan_shift,scan_shift,$(SCAN_CHAIN_FILE),$(SCAN_NETLIST),$(SCAN_TOP),$(SCAN_HOLD))

# The small netlist must shift, and the same netlist with a bypassed flop
# must not.
test_scan_shift: $(SRAM_MODEL)
	$(call scan_shift,scan_shift_small,tests/cases/scan_shift_small/chains.txt,\
	    tests/cases/scan_shift_small/netlist.v,scan_small,scan_en=1 scan_mode=1 rst_n=1)
	$(call expect_failure,scan_shift_broken,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    scan_shift SCAN_CHAIN_FILE=tests/cases/scan_shift_small/chains.txt \
	    SCAN_NETLIST=tests/cases/scan_shift_broken/netlist.v SCAN_TOP=scan_small \
	    SCAN_HOLD="scan_en=1 scan_mode=1 rst_n=1" CHECKS_DIR=$(CHECKS_DIR)/scan_shift_broken,chain 0: 3 flops. 2 shift cycles. [1-9][0-9]* of 64 bits wrong)

test_checks: test_report_clocks test_report_gray_buses test_reset_xcheck test_scan_shift test_port_duty

# ---------------------------------------------------------------------------
# Worst paths by class
# ---------------------------------------------------------------------------

# The final database with its extracted parasitics, setup at ss and hold at
# ff, one corner per session.
WORST_DB             ?= $(ECO_DIR)/eco.odb
WORST_SPEF_SS        ?= $(ECO_DIR)/ss.spef
WORST_SPEF_FF        ?= $(ECO_DIR)/ff.spef
WORST_RUNS           ?= func:ss shift:ss func:ff shift:ff
WORST_BANK_CELLS     ?= u_bank*
WORST_FILTER_CELLS   ?= u_filter*
WORST_CROSSBAR_CELLS ?= u_crossbar* u_steer*
WORST_LANE_PORTS     ?= lane*_rxd*
WORST_OUTPUT_PORTS   ?= out_*

# The SRAM has a typical view only. Its paths are timed again at ss with the
# macro's arcs and checks scaled by the standard cells' own ss-to-tt ratio.
WORST_SRAM_RUNS         ?= func shift
WORST_RATIO_PATHS       ?= 10
WORST_SRAM_MARGIN       ?= 0.4
WORST_TYPICAL_LIB_FILES ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

WORST_ENV = CORE_PERIOD=$(GRADE_PERIOD) WORST_DB=$(WORST_DB) WORST_BANK_CELLS="$(WORST_BANK_CELLS)" \
            WORST_FILTER_CELLS="$(WORST_FILTER_CELLS)" WORST_CROSSBAR_CELLS="$(WORST_CROSSBAR_CELLS)" \
            WORST_LANE_PORTS="$(WORST_LANE_PORTS)" WORST_OUTPUT_PORTS="$(WORST_OUTPUT_PORTS)" \
            WORST_RATIO_PATHS=$(WORST_RATIO_PATHS) WORST_SRAM_MARGIN=$(WORST_SRAM_MARGIN) \
            TYPICAL_LIB_FILES="$(WORST_TYPICAL_LIB_FILES)"

# $(call worst_session,SCRIPT,NAME,MODE,CORNER,SPEF) runs one session and
# adds its failure to status.
define worst_session
rm -f $(CHECKS_DIR)/$(2).rpt ; \
	$(WORST_ENV) WORST_MODE=$(3) CHECK_CORNER=$(4) WORST_SPEF=$(5) WORST_REPORT=$(CHECKS_DIR)/$(2).rpt \
	    $(RUN_PNR) $(1) > $(CHECKS_DIR)/$(2).log 2>&1 || status=1 ; \
	grep -q "^$(basename $(notdir $(1))) .*: pass$$" $(CHECKS_DIR)/$(2).rpt 2>/dev/null || status=1 ; \
	grep "^$(basename $(notdir $(1))) " $(CHECKS_DIR)/$(2).log || \
	    { tail -n 5 $(CHECKS_DIR)/$(2).log ; echo "$(2): did not run" ; }
endef

.PHONY: worst_paths test_worst_paths

worst_paths: $(SRAM_LIB)
	@mkdir -p $(CHECKS_DIR)
	@status=0 ; \
	for run in $(WORST_RUNS) ; do \
	    mode=$${run%:*} ; corner=$${run#*:} ; \
	    spef=$(WORST_SPEF_SS) ; [ $$corner = ff ] && spef=$(WORST_SPEF_FF) ; \
	    $(call worst_session,flow/report_worst_paths.tcl,worst_$${mode}_$$corner,$$mode,$$corner,$$spef) ; \
	done ; \
	for mode in $(WORST_SRAM_RUNS) ; do \
	    $(call worst_session,flow/report_sram_scaling.tcl,sram_scaling_$$mode,$$mode,ss,$(WORST_SPEF_SS)) ; \
	done ; \
	exit $$status

# A class pattern that matches nothing must fail the run, and so must the
# SRAM estimate without its typical library or under a margin beyond reach.
test_worst_paths: $(SRAM_LIB)
	$(call expect_failure,worst_paths_bad,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    worst_paths WORST_RUNS=func:ss WORST_SRAM_RUNS= WORST_FILTER_CELLS=u_fir* \
	    CHECKS_DIR=$(CHECKS_DIR)/worst_paths_bad,filter adder tree: no cells match u_fir)
	$(call expect_failure,sram_scaling_bad,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    worst_paths WORST_RUNS= WORST_SRAM_RUNS=func WORST_TYPICAL_LIB_FILES=$(CHECKS_DIR)/no_such.lib \
	    CHECKS_DIR=$(CHECKS_DIR)/sram_scaling_bad,sram_scaling_func: did not run)
	$(call expect_failure,sram_scaling_margin,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    worst_paths WORST_RUNS= WORST_SRAM_RUNS=func WORST_SRAM_MARGIN=100 \
	    CHECKS_DIR=$(CHECKS_DIR)/sram_scaling_margin,read data: scaled slack .* under the 100.000 ns margin)

# ---------------------------------------------------------------------------
# Flow timing against sign-off
# ---------------------------------------------------------------------------

# One path of the final layout is timed as the flow times it, on the SPEF
# that it writes, under the router's extraction with the kit's cut
# resistances, with the sign-off's net loads on the router's wires, and
# under flow/eco_timing.tcl. Each is compared with the sign-off command's own
# report of that path, so a finished sign-off run must list it. The default
# path is among the worst of release 3.0 at both grades.
TRACE_DIR       ?= $(BUILD_DIR)/timing_trace_$(GRADE)
TRACE_DB        ?= $(ECO_DIR)/eco.odb
TRACE_DEF       ?= $(ECO_DIR)/final.def
TRACE_FROM      ?= u_seabed.gain_shift[2]$$_DFF_P_/CLK
TRACE_TO        ?= u_seabed.bin_gain[13]$$_DFF_P_/D
TRACE_SIGNOFF   ?= $(SIGNOFF_DIR_$(GRADE))/timing/func/ss_100C_1v60/setup.rpt
TRACE_TOLERANCE ?= 0.002

# Parasitics as the sign-off command extracts them, one corner a session
$(TRACE_DIR)/ss.spef: TRACE_RULES = $(RCX_MAX_RULES)
$(TRACE_DIR)/ff.spef: TRACE_RULES = $(RCX_MIN_RULES)
$(TRACE_DIR)/ss.spef $(TRACE_DIR)/ff.spef: $(TRACE_DEF) flow/eco_extract.tcl $(SRAM_LEF)
	@mkdir -p $(@D)
	$(call run_logged,$(@:.spef=_extract.log),env EXTRACT_DEF=$< EXTRACT_CORNER=$(basename $(@F)) \
	    EXTRACT_RULES=$(TRACE_RULES) EXTRACT_SPEF=$@ $(RUN_EXTRACT) flow/eco_extract.tcl)

# $(call trace_session,NAME,SETUP,SPEF) times the path in one session and
# adds its failure to status.
define trace_session
CORE_PERIOD=$(GRADE_PERIOD) TRACE_SETUP=$(2) TRACE_SPEF=$(3) TRACE_DB=$(TRACE_DB) \
	    TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' \
	    TRACE_REPORT=$(TRACE_DIR)/$(1).rpt ECO_SPEF_SS=$(TRACE_DIR)/ss.spef ECO_SPEF_FF=$(TRACE_DIR)/ff.spef \
	    $(RUN_PNR) flow/timing_trace.tcl > $(TRACE_DIR)/$(1).log 2>&1 || \
	    { tail -n 5 $(TRACE_DIR)/$(1).log ; echo "timing_trace $(1): did not run" ; status=1 ; }
endef

.PHONY: timing_trace

timing_trace: $(TRACE_DIR)/ss.spef $(TRACE_DIR)/ff.spef $(SRAM_LIB)
	@status=0 ; \
	$(call trace_session,flow,flow,$(ECO_DIR)/ss.spef) ; \
	$(call trace_session,router,router,$(TRACE_DIR)/router_ss.spef) ; \
	{ $(PYTHON) flow/spef_loads.py $(ECO_DIR)/ss.spef $(TRACE_DIR)/ss.spef && \
	  $(PYTHON) flow/spef_loads.py $(ECO_DIR)/ff.spef $(TRACE_DIR)/ff.spef && \
	  $(PYTHON) flow/spef_loads.py $(TRACE_DIR)/router_ss.spef $(TRACE_DIR)/ss.spef \
	      --scaled $(TRACE_DIR)/scaled_ss.spef ; } > $(TRACE_DIR)/spef_loads.rpt || status=1 ; \
	$(call trace_session,scaled,flow,$(TRACE_DIR)/scaled_ss.spef) ; \
	$(call trace_session,eco,eco,) ; \
	$(PYTHON) flow/compare_paths.py --from '$(TRACE_FROM)' --to '$(TRACE_TO)' --agree eco $(TRACE_TOLERANCE) \
	    --output $(TRACE_DIR)/compare.rpt flow=$(TRACE_DIR)/flow.rpt router=$(TRACE_DIR)/router.rpt \
	    scaled=$(TRACE_DIR)/scaled.rpt eco=$(TRACE_DIR)/eco.rpt signoff=$(TRACE_SIGNOFF) > /dev/null || status=1 ; \
	tail -n 1 $(TRACE_DIR)/compare.rpt ; \
	exit $$status

# ---------------------------------------------------------------------------
# SRAM port duty on the power workload
# ---------------------------------------------------------------------------

# Read from the activity of the grade's sign-off power run, so it needs a
# whole sign-off run of that grade first.
.PHONY: port_duty

PORT_ACTIVITY ?= $(SIGNOFF_DIR_$(GRADE))/activity/activity.tcl

port_duty:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/port_duty.py --activity $(PORT_ACTIVITY) --period-ns $(GRADE_PERIOD) \
	    > $(CHECKS_DIR)/port_duty.rpt
	@cat $(CHECKS_DIR)/port_duty.rpt

# The check must refuse an activity file without the core clock, and one
# whose core clock runs at the other grade's period.
PORT_OTHER_GRADE = $(firstword $(filter-out $(GRADE),$(GRADES)))

test_port_duty:
	@mkdir -p $(CHECKS_DIR)/port_duty_bad
	@echo 'set "::so::activity(ring_clk)" {5e+07 0.5}' > $(CHECKS_DIR)/port_duty_bad/no_core.tcl
	$(call expect_failure,port_duty_no_core,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    port_duty PORT_ACTIVITY=$(CHECKS_DIR)/port_duty_bad/no_core.tcl \
	    CHECKS_DIR=$(CHECKS_DIR)/port_duty_bad,no activity of core_clk)
	@awk 'BEGIN { printf "set \"::so::activity(core_clk)\" {%g 0.5}\n", 2e9 / $(CORE_PERIOD_$(PORT_OTHER_GRADE)) }' \
	    > $(CHECKS_DIR)/port_duty_bad/other_grade.tcl
	$(call expect_failure,port_duty_other_grade,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    port_duty PORT_ACTIVITY=$(CHECKS_DIR)/port_duty_bad/other_grade.tcl \
	    CHECKS_DIR=$(CHECKS_DIR)/port_duty_bad,not at the grade)

# ---------------------------------------------------------------------------
# Clock gates of the SRAMs
# ---------------------------------------------------------------------------

# The 30 gates of the ten wrappers (20 port gates and 10 read data capture
# gates) in every mode, on the final database and its parasitics.
GATE_DB      ?= $(ECO_DIR)/eco.odb
GATE_SPEF_SS ?= $(ECO_DIR)/ss.spef
GATE_SPEF_FF ?= $(ECO_DIR)/ff.spef
GATE_MODES   ?= $(FLOW_MODES)

.PHONY: gate_checks test_gate_checks

gate_checks: $(SRAM_LIB)
	@mkdir -p $(CHECKS_DIR)
	@status=0 ; \
	for entry in $(GATE_MODES) ; do \
	    mode=$${entry%%:*} ; \
	    rm -f $(CHECKS_DIR)/gate_checks_$$mode.rpt ; \
	    CORE_PERIOD=$(GRADE_PERIOD) GATE_MODE=$$mode GATE_DB=$(GATE_DB) GATE_SDC=$${entry#*:} \
	    GATE_SPEF_SS=$(GATE_SPEF_SS) GATE_SPEF_FF=$(GATE_SPEF_FF) GATE_REPORT=$(CHECKS_DIR)/gate_checks_$$mode.rpt \
	        $(RUN_PNR) flow/report_gate_checks.tcl > $(CHECKS_DIR)/gate_checks_$$mode.log 2>&1 || status=1 ; \
	    if grep -q "^report_gate_checks $$mode: 30 gates (20 port, 10 capture)$$" \
	            $(CHECKS_DIR)/gate_checks_$$mode.rpt 2>/dev/null ; then \
	        sed -n '/^Worst entries/,$$p' $(CHECKS_DIR)/gate_checks_$$mode.rpt ; \
	    else \
	        status=1 ; \
	        grep "^report_gate_checks $$mode:" $(CHECKS_DIR)/gate_checks_$$mode.log || \
	            { tail -n 5 $(CHECKS_DIR)/gate_checks_$$mode.log ; echo "report_gate_checks $$mode: did not run" ; } ; \
	    fi ; \
	done ; \
	exit $$status

# The report must refuse a copy of the final database without the capture
# gates, and one in which a gate's enable is cut.
GATE_BAD_DIR = $(CHECKS_DIR)/gate_checks_bad

test_gate_checks: $(SRAM_LIB)
	@mkdir -p $(GATE_BAD_DIR)
	$(call run_logged,$(GATE_BAD_DIR)/no_capture.log,env GATE_DB=$(GATE_DB) GATE_FAULT=no_capture \
	    GATE_BAD_DB=$(GATE_BAD_DIR)/no_capture.odb $(RUN_PNR) tests/cases/gate_checks_bad.tcl)
	$(call expect_failure,gate_checks_no_capture,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    gate_checks GATE_DB=$(GATE_BAD_DIR)/no_capture.odb GATE_MODES=func:$(FUNC_SDC) \
	    CHECKS_DIR=$(GATE_BAD_DIR)/no_capture,20 clock gates at the SRAMs (20 port. 0 capture). expected 30)
	$(call run_logged,$(GATE_BAD_DIR)/cut_enable.log,env GATE_DB=$(GATE_DB) GATE_FAULT=cut_enable \
	    GATE_BAD_DB=$(GATE_BAD_DIR)/cut_enable.odb $(RUN_PNR) tests/cases/gate_checks_bad.tcl)
	$(call expect_failure,gate_checks_cut_enable,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    gate_checks GATE_DB=$(GATE_BAD_DIR)/cut_enable.odb GATE_MODES=func:$(FUNC_SDC) \
	    CHECKS_DIR=$(GATE_BAD_DIR)/cut_enable,no setup path to .*capture_gate.u_cell/GATE at ss)
	@rm -f $(GATE_BAD_DIR)/no_capture.odb $(GATE_BAD_DIR)/cut_enable.odb

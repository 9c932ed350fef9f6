# ===========================================================================
# bench.mk : build and run the top-level testbench
# ===========================================================================

THREADS         ?= 4
BENCH_DIR       := build/bench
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

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# Same options as the sign-off build, so that both see the same bench.
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                         -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                         --top-module $(BENCH_TOP) -o $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
                         -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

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

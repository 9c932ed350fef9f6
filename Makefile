# ===========================================================================
# Makefile : peebles_hist build
# ===========================================================================

DESIGN    := peebles_hist
BUILD_DIR ?= build/$(DESIGN)
THREADS   ?= 4
PYTHON    ?= python3
# Python with the KLayout module, for the picture marks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD  ?= openroad

include tools/tools.mk
include flow/settings.mk

.PHONY: all synth floorplan place cts_probe cts route eco gds gds_digest test_gds_digest signoff signoff_checks early_def equivalence pictures endpoints \
        check_floorplan test_check_floorplan clean_flow FORCE

all: gds

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES   := $(wildcard rtl/*.sv)
endif
endif
RTL_INCLUDE ?=

CLOCK_PORTS     := core_clk ring_clk lane0_clk lane1_clk lane2_clk lane3_clk
FUNC_SDC        := constraints/func.sdc
SHIFT_SDC       := constraints/shift.sdc
SDC_FILES       := $(wildcard constraints/*.sdc)
SIGNOFF_SDC_DIR := /opt/signoff

# ---------------------------------------------------------------------------
# Build folders
# ---------------------------------------------------------------------------

KIT_DIR       := $(BUILD_DIR)/kit
SYNTH_DIR     := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR     := $(BUILD_DIR)/place
CTS_PROBE_DIR := $(BUILD_DIR)/cts_probe
CTS_DIR       := $(BUILD_DIR)/cts
ROUTE_DIR     := $(BUILD_DIR)/route
ECO_DIR       := $(BUILD_DIR)/eco
GDS_DIR       := $(BUILD_DIR)/gds
EQUIV_DIR     := $(BUILD_DIR)/equivalence
SIGNOFF_DIR   := $(BUILD_DIR)/signoff

# The SRAM view has a 0.04 ns transition limit on its address and mask pins
# that no cell meets, so synthesis and layout read a copy without it, where
# the view's default limit of 0.5 ns applies.
SRAM_LIB   := $(KIT_DIR)/$(notdir $(SRAM_KIT_LIB))
SYNTH_LIBS  = $(SLOW_LIB_FILES) $(SRAM_LIB)

# The SRAM LEF has no antenna values, so the router would leave the nets
# into the macros unprotected. The layout reads a copy that gives every input
# pin a gate area, from the floorplan on. The floorplan scripts keep reading
# the kit's LEF, which has the same outline and pins.
SRAM_KIT_LEF := $(SRAM_LEF)
SRAM_LEF     := $(KIT_DIR)/$(notdir $(SRAM_KIT_LEF))

export DESIGN THREADS RTL_FILES RTL_INCLUDE FUNC_SDC SHIFT_SDC SIGNOFF_SDC_DIR
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR CTS_PROBE_DIR CTS_DIR ROUTE_DIR ECO_DIR GDS_DIR
export TECH_LEF SC_LEF SRAM_LEF SRAM_LIB SRAM_MASTER SLOW_LIB_FILES FAST_LIB_FILES
export TRACKS_TCL RC_TCL DONT_USE_CELLS SYNTH_LIBS
export TAP_CELL_NAME TAP_DISTANCE ROW_MIN_WIDTH MACRO_PLACE_HALO
export PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY
export ROUTING_LAYER_ADJUSTMENTS SCAN_CHAINS SCAN_BAND_HEIGHT
export CTS_TRUNK_CLOCKS CTS_TRUNK_WIDTH CTS_TRUNK_SPACING TRUNK_LENGTH_FACTOR
export SPARE_PITCH CHANNEL_WIDTHS DECAP_CELLS DECAP_WINDOW CUT_RESISTANCES ECO_HOLD_MARGIN
export RESET_TRUNK_CELL RESET_TRUNK_PITCH RESET_TRUNK_LAYERS RESET_LEAF_CELLS RESET_LEAF_TILE RESET_LEAF_LOADS
export HOLD_PORT_CELLS HOLD_PORT_SETUP_MARGIN
export RESET_REPAIR_BOUND CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DIODE_CELL ANTENNA_RATIO_MARGIN FILL_CELLS PHYSICAL_CELLS
export RCX_MAX_RULES RCX_MIN_RULES KLAYOUT_TECH CELL_GDS SRAM_GDS

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp is rewritten only when the content of its files or its values
# change, so a stage reruns on content and not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv -f $@.new $@ ; fi
endef

# $(call run_logged,LOG,COMMAND) keeps the log and shows its end on failure.
define run_logged
	@echo "$(2)"
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1) ; echo "failed, see $(1)" ; exit 1 ; }
endef

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_KIT_LEF) flow/settings.mk
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;/' $< > $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF)
SYNTH_VALUES = $(RTL_INCLUDE) $(SYNTH_LIBS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(DONT_USE_CELLS)

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/inputs.sha: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VALUES))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/stages
	$(call run_logged,$(SYNTH_DIR)/synth.log,$(RUN_SYNTH))
	@cat $(SYNTH_DIR)/synth_summary.rpt

# ---------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
equivalence: $(SYNTH_DIR)/synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(call run_logged,$(EQUIV_DIR)/reference.log,$(call run_reference,$(EQUIV_DIR)/inputs/reference.v,$(EQUIV_DIR)/findings.txt))
	cp $(SYNTH_DIR)/synth.v $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(PYTHON) $(EQUIVALENCE_JOB) --design $(DESIGN) --inputs inputs --libs $(SYNTH_LIBS) \
	    --clocks $(CLOCK_PORTS) --threads $(THREADS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(RUN_EQUIVALENCE) job.yaml > equivalence.log 2>&1 ; \
	    status=$$? ; tail -n 5 equivalence.log ; exit $$status

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl \
                   flow/pdn.tcl flow/floorplan.py flow/macro_place.py flow/pin_place.py \
                   flow/layout_data.py $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF)
FLOORPLAN_VALUES = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(SLOW_LIB_FILES) $(TRACKS_TCL) $(DONT_USE_CELLS) \
                   $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(DIE_AREA_LIMIT) $(DIE_SIZE) $(PLACE_SITE) \
                   $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(ROW_MIN_WIDTH) \
                   $(LANE_STRIP_WIDTH) $(CHANNEL_WIDTHS) $(EAST_STRIP_WIDTH) $(MACRO_PLACE_HALO) \
                   $(MACRO_CHANNEL) $(SRAM_ROW_GRID) $(SRAM_TOP_OFFSET) $(SRAM_Y_PITCH) $(IO_PLACER_H) $(IO_PLACER_V) \
                   $(PIN_PITCH) $(PDN_RAIL_WIDTH) $(PDN_MET4_WIDTH) $(PDN_MET4_PITCH) \
                   $(PDN_MET5_WIDTH) $(PDN_MET5_PITCH) $(CUT_RESISTANCES)

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/synth.v $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VALUES))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(PYTHON) flow/floorplan.py --settings flow/settings.mk --netlist $(SYNTH_DIR)/synth.v --out $(FLOORPLAN_DIR)
	$(PYTHON) flow/macro_place.py --settings flow/settings.mk --outline $(FLOORPLAN_DIR)/outline.json --out $(FLOORPLAN_DIR)
	$(PYTHON) flow/pin_place.py --settings flow/settings.mk --outline $(FLOORPLAN_DIR)/outline.json \
	    --netlist $(SYNTH_DIR)/synth.v --out $(FLOORPLAN_DIR)
	$(call run_logged,$(FLOORPLAN_DIR)/floorplan.log,$(RUN_PNR) flow/floorplan.tcl)
	@grep -h "scan_swap:\|^Design area" $(FLOORPLAN_DIR)/floorplan.log

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_INPUTS = $(FLOORPLAN_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/libraries.tcl \
               flow/regions.tcl flow/spare_cells.tcl flow/spare_ports.tcl flow/reset_trunks.tcl \
               flow/reset_nets.tcl $(NET_RULES_TCL) $(SDC_FILES)
PLACE_VALUES = $(RC_TCL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) \
               $(PLACE_DENSITY) $(ROUTING_LAYER_ADJUSTMENTS) $(DONT_USE_CELLS) $(SCAN_CHAINS) \
               $(SCAN_BAND_HEIGHT) $(REPAIR_DESIGN_ARGS) $(SPARE_PITCH) $(CHANNEL_WIDTHS) \
               $(RESET_TRUNK_CELL) $(RESET_TRUNK_PITCH) $(RESET_TRUNK_LAYERS) $(RESET_LEAF_CELLS) \
               $(RESET_LEAF_TILE) $(RESET_LEAF_LOADS)

place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_VALUES))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	$(call run_logged,$(PLACE_DIR)/place.log,$(RUN_PNR) flow/place.tcl)
	@cat $(PLACE_DIR)/place_summary.rpt

# ---------------------------------------------------------------------------
# Clock tree probe on a copy of the placed design
# ---------------------------------------------------------------------------

CTS_PROBE_INPUTS = $(PLACE_DIR)/place.odb flow/cts_probe.tcl $(SDC_FILES)
CTS_PROBE_VALUES = $(FAST_LIB_FILES) $(CTS_ARGS)

cts_probe: $(CTS_PROBE_DIR)/cts_probe.rpt

$(CTS_PROBE_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	$(call content_stamp,$(CTS_PROBE_INPUTS),$(CTS_PROBE_VALUES))

$(CTS_PROBE_DIR)/cts_probe.rpt: $(CTS_PROBE_DIR)/inputs.sha
	$(call run_logged,$(CTS_PROBE_DIR)/cts_probe.log,$(RUN_PNR) flow/cts_probe.tcl)
	@cat $@

# ---------------------------------------------------------------------------
# Clock trees and timing repair
# ---------------------------------------------------------------------------

CTS_INPUTS = $(PLACE_DIR)/place.odb flow/cts.tcl flow/corners.tcl flow/clock_nets.tcl flow/spare_clocks.tcl \
             $(SDC_FILES) $(SRAM_LIB)
CTS_VALUES = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(RC_TCL) $(DONT_USE_CELLS) $(CTS_ARGS) \
             $(CTS_TRUNK_CLOCKS) $(CTS_TRUNK_WIDTH) $(CTS_TRUNK_SPACING) $(SETUP_SLACK_MARGIN) \
             $(HOLD_SLACK_MARGIN) $(REPAIR_DESIGN_ARGS) $(PHYSICAL_CELLS) $(RESET_REPAIR_BOUND) \
             $(HOLD_PORT_CELLS) $(HOLD_PORT_SETUP_MARGIN) $(HOLD_REPAIR_ARGS)

cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS),$(CTS_VALUES))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	$(call run_logged,$(CTS_DIR)/cts.log,$(RUN_PNR) flow/cts.tcl)
	@cat $(CTS_DIR)/cts_summary.rpt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The routed layout is extracted by flow/eco_extract.tcl, as sign-off
# extracts it, from the DEF that the stage writes.
ROUTE_INPUTS = $(CTS_DIR)/cts.odb flow/route.tcl flow/corners.tcl flow/signoff_parasitics.tcl \
               flow/eco_extract.tcl $(NET_RULES_TCL) $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF)
ROUTE_VALUES = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(RC_TCL) $(DONT_USE_CELLS) $(ROUTING_LAYER_ADJUSTMENTS) \
               $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(SETUP_SLACK_MARGIN) \
               $(HOLD_SLACK_MARGIN) $(REPAIR_DESIGN_ARGS) $(DIODE_CELL) $(ANTENNA_RATIO_MARGIN) \
               $(FILL_CELLS) $(PHYSICAL_CELLS) $(RCX_MAX_RULES) $(RCX_MIN_RULES) $(CUT_RESISTANCES) \
               $(RUN_EXTRACT) $(RESET_REPAIR_BOUND) $(TRUNK_LENGTH_FACTOR) $(RESET_TRUNK_LAYERS) $(HOLD_REPAIR_ARGS)

route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(ROUTE_VALUES))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	$(call run_logged,$(ROUTE_DIR)/route.log,$(RUN_PNR) flow/route.tcl)
	@cat $(ROUTE_DIR)/route_summary.rpt

# ---------------------------------------------------------------------------
# Clock tree ECO on the routed design
# ---------------------------------------------------------------------------

ECO_INPUTS = $(ROUTE_DIR)/route.odb flow/eco.tcl flow/corners.tcl $(CLOCK_ECO_TCL) $(ROUTE_CHECK_TCL) $(SDC_FILES) $(SRAM_LIB) \
             flow/regions.tcl flow/decap_fill.tcl flow/hold_eco.tcl flow/spare_report.tcl \
             flow/signoff_parasitics.tcl flow/eco_extract.tcl flow/hold_classes.tcl $(SRAM_LEF)
ECO_VALUES = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(RC_TCL) $(DONT_USE_CELLS) $(CLOCK_REPAIR_ARGS) \
             $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(FILL_CELLS) \
             $(DECAP_CELLS) $(DECAP_WINDOW) $(CHANNEL_WIDTHS) $(ECO_HOLD_MARGIN) \
             $(PHYSICAL_CELLS) $(RCX_MAX_RULES) $(RCX_MIN_RULES) $(CUT_RESISTANCES) $(RUN_EXTRACT) $(HOLD_REPAIR_ARGS)

eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_VALUES))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	$(call run_logged,$(ECO_DIR)/eco.log,$(RUN_PNR) flow/eco.tcl)
	@cat $(ECO_DIR)/eco_summary.rpt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

GDS_INPUTS = $(ECO_DIR)/eco.odb $(GDS_SCRIPT) flow/gds_pins.py
GDS_VALUES = $(KLAYOUT_TECH) $(CELL_GDS) $(SRAM_GDS)

gds: $(GDS_DIR)/$(DESIGN).gds

$(GDS_DIR)/inputs.sha: $(ECO_DIR)/eco.odb FORCE
	$(call content_stamp,$(GDS_INPUTS),$(GDS_VALUES))

$(GDS_DIR)/$(DESIGN).gds: $(GDS_DIR)/inputs.sha
	$(call run_logged,$(GDS_DIR)/gds.log,$(RUN_PNR) $(GDS_SCRIPT))
	$(PYTHON) flow/gds_pins.py --top $(DESIGN) --input $(GDS_DIR)/streamed.gds --output $@

# Two builds of one layout differ only in the dates that the GDS records.
# The digest clears them, so that a layout can be compared with an earlier
# run's (GDS_REFERENCE, a GDS file or a digest).
GDS_REFERENCE ?=

gds_digest: $(GDS_DIR)/$(DESIGN).gds
	$(KLAYOUT_PYTHON) flow/gds_digest.py $< \
	    $(if $(filter %.gds,$(GDS_REFERENCE)),$(GDS_REFERENCE),$(if $(GDS_REFERENCE),--expect $(GDS_REFERENCE)))

test_gds_digest:
	$(KLAYOUT_PYTHON) flow/gds_digest.py --self-test

# ---------------------------------------------------------------------------
# Placed DEF for the early sign-off run, and the pictures
# ---------------------------------------------------------------------------

early_def: $(PLACE_DIR)/placed.def

$(PLACE_DIR)/placed.def: $(PLACE_DIR)/place.odb flow/write_def.tcl
	$(call run_logged,$(PLACE_DIR)/write_def.log,$(RUN_PNR) flow/write_def.tcl)

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/placed.def flow/picture.tcl
	$(call run_logged,$(PLACE_DIR)/picture.log,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< $(OPENROAD) -exit -no_splash flow/picture.tcl)

$(ECO_DIR)/routed.png: $(ECO_DIR)/eco.odb flow/picture_routed.tcl
	$(call run_logged,$(ECO_DIR)/picture.log,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def \
	    PICTURE_FILE=$@ $(OPENROAD) -exit -no_splash flow/picture_routed.tcl)

# Clock wiring over the die, with the 30 SRAM clock gates marked: the port
# gates as cyan squares and the read data capture gates as white crosses
$(ECO_DIR)/clock_gates.png: $(ECO_DIR)/eco.odb flow/picture_gates.tcl flow/mark_gates.py
	$(call run_logged,$(ECO_DIR)/picture_gates.log,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def \
	    PICTURE_FILE=$(ECO_DIR)/clock_wiring.png PICTURE_WIDTH=1200 $(OPENROAD) -exit -no_splash flow/picture_gates.tcl)
	$(KLAYOUT_PYTHON) flow/mark_gates.py --def $(ECO_DIR)/final.def --picture $(ECO_DIR)/clock_wiring.png --output $@

pictures: $(PLACE_DIR)/placed.png $(ECO_DIR)/routed.png $(ECO_DIR)/clock_gates.png
	@mkdir -p runs
	cp $(PLACE_DIR)/placed.png runs/placed.png
	cp $(PLACE_DIR)/placed_congestion.png runs/placed_congestion.png
	cp $(ECO_DIR)/routed.png runs/routed.png
	cp $(ECO_DIR)/clock_gates.png runs/clock_gates.png

# ---------------------------------------------------------------------------
# Floorplan and scan check of the placed design
# ---------------------------------------------------------------------------

FLOORPLAN_DEF ?= $(PLACE_DIR)/placed.def

check_floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.mk --def $(FLOORPLAN_DEF)

# The check must reject a layout with a macro in R90 and a lane pin on the
# north edge.
test_check_floorplan:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) flow/check_floorplan.py --settings flow/settings.mk \
	        --def tests/cases/check_floorplan_bad.def > $(BUILD_DIR)/check_floorplan_bad.log 2>&1 ; then \
	    cat $(BUILD_DIR)/check_floorplan_bad.log ; echo "check_floorplan passed a bad layout" ; exit 1 ; fi
	@grep -q "orientation R90" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "lane1_rxd\[4\] is on the north edge" $(BUILD_DIR)/check_floorplan_bad.log
	@echo "check_floorplan rejects the bad layout"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The layout is built at the 125 MHz grade and signed off at both grades,
# each by its own configuration, which sets the core period of the
# functional constraints. GRADE picks the grade of the own checks.
GRADES          := 125 108
GRADE           ?= 125
CORE_PERIOD_125 := 8.0
CORE_PERIOD_108 := 9.259

SIGNOFF_CONFIG_125 := signoff/$(DESIGN)_125.toml
SIGNOFF_CONFIG_108 := signoff/$(DESIGN).toml
SIGNOFF_DIR_125    := $(BUILD_DIR)/signoff_125
SIGNOFF_DIR_108    := $(SIGNOFF_DIR)
SIGNOFF_CORES      ?= $(THREADS)
SIGNOFF_FLAGS      ?=

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades $(GRADES))
endif
GRADE_PERIOD := $(CORE_PERIOD_$(GRADE))

# The checks set CORE_PERIOD from the grade, so a period given to make must
# be the grade's.
ifeq ($(origin CORE_PERIOD),command line)
ifneq ($(CORE_PERIOD),$(GRADE_PERIOD))
$(error CORE_PERIOD=$(CORE_PERIOD) is not the period of GRADE=$(GRADE); give the grade instead)
endif
endif

# The project's own checks on the signed-off layout: the trees on the clock
# tree database and again on the final one with its parasitics at each
# corner, the Gray buses on the final database, and the reset and scan
# simulations on the final netlist.
FINAL_DB := $(ECO_DIR)/eco.odb
SIGNOFF_CHECKS = report_clocks \
                 "report_clocks CHECK_CORNERS=ss CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(ECO_DIR)/ss.spef CHECKS_DIR=$(CHECKS_DIR)/final" \
                 "report_clocks CHECK_CORNERS=ff CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(ECO_DIR)/ff.spef CHECKS_DIR=$(CHECKS_DIR)/final" \
                 "report_gray_buses CHECK_CORNERS=ss GRAY_DB=$(FINAL_DB) GRAY_CLOCKS=propagated GRAY_SPEF=$(ECO_DIR)/ss.spef" \
                 "report_gray_buses CHECK_CORNERS=ff GRAY_DB=$(FINAL_DB) GRAY_CLOCKS=propagated GRAY_SPEF=$(ECO_DIR)/ff.spef" \
                 "reset_xcheck_netlist RESET_XCHECK_NETLIST=$(ECO_DIR)/final.v" \
                 "scan_shift SCAN_NETLIST=$(ECO_DIR)/final.v" \
                 "check_floorplan FLOORPLAN_DEF=$(ECO_DIR)/final.def" \
                 worst_paths \
                 port_duty \
                 gate_checks

# Every check runs even when an earlier one fails, and the target fails if
# any of them did. The checks take the databases as they stand, so that they
# judge the layout that the command judged even if a source changed since.
signoff_checks:
	@status=0 ; \
	for check in $(SIGNOFF_CHECKS) ; do \
	    echo "make $$check GRADE=$(GRADE)" ; \
	    $(MAKE) --no-print-directory -o $(FINAL_DB) -o $(CTS_DIR)/cts.odb $$check || \
	        { status=1 ; echo "FAIL $$check GRADE=$(GRADE)" ; } ; \
	done ; \
	exit $$status

# The runs go one after the other, each on SIGNOFF_CORES. SIGNOFF_FLAGS
# (--release, --record) goes to both.
signoff: $(GDS_DIR)/$(DESIGN).gds $(CTS_DIR)/cts.odb $(SRAM_LEF)
	@status=0 ; \
	$(foreach grade,$(GRADES),signoff run $(SIGNOFF_CONFIG_$(grade)) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_DIR_$(grade)) $(SIGNOFF_FLAGS) || status=1 ; ) \
	for grade in $(GRADES) ; do \
	    $(MAKE) --no-print-directory -o $(FINAL_DB) -o $(CTS_DIR)/cts.odb signoff_checks GRADE=$$grade || \
	        status=1 ; \
	done ; \
	exit $$status

# ---------------------------------------------------------------------------
# Core endpoints near the period at placement
# ---------------------------------------------------------------------------

# The 8.0 ns list takes endpoints under the 0.4 ns placed margin, the 108 MHz
# list those under 1.66 ns, which is the 1.26 ns that 8.0 ns takes away plus
# the same margin.
ENDPOINT_DB ?= $(PLACE_DIR)/place.odb
ENDPOINT_DIR ?= $(PLACE_DIR)
ENDPOINT_BOUND_125 ?= 0.4
ENDPOINT_BOUND_108 ?= 1.66

endpoints: $(SRAM_LIB) $(SRAM_LEF)
	CORE_PERIOD=8.0 ENDPOINT_SLACK_BOUND=$(ENDPOINT_BOUND_125) ENDPOINT_DB=$(ENDPOINT_DB) \
	    ENDPOINT_REPORT=$(ENDPOINT_DIR)/endpoints_125.rpt $(RUN_PNR) flow/placed_endpoints.tcl
	CORE_PERIOD=9.259 ENDPOINT_SLACK_BOUND=$(ENDPOINT_BOUND_108) ENDPOINT_DB=$(ENDPOINT_DB) \
	    ENDPOINT_REPORT=$(ENDPOINT_DIR)/endpoints_108.rpt $(RUN_PNR) flow/placed_endpoints.tcl
	@sed -n '1,/^Total/p' $(ENDPOINT_DIR)/endpoints_125.rpt
	@sed -n '1,/^Total/p' $(ENDPOINT_DIR)/endpoints_108.rpt

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean_flow:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_PROBE_DIR) $(CTS_DIR) $(ROUTE_DIR) \
	    $(ECO_DIR) $(GDS_DIR) $(EQUIV_DIR)

FORCE:

# ---------------------------------------------------------------------------
# Testbench and own checks
# ---------------------------------------------------------------------------

# The clock trees are measured on the tree stage's database.
CLOCK_DB := $(CTS_DIR)/cts.odb

include tb/bench.mk
include checks.mk
include tb/timed_sim.mk
include formal/model.mk
include ci.mk
include handoff.mk

# ===========================================================================
# settings.mk : flow settings of peebles_hist by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PLATFORM_DIR              = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF                  = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF                    = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
TRACKS_TCL                = $(PLATFORM_DIR)/make_tracks.tcl
RC_TCL                    = $(PLATFORM_DIR)/setRC.tcl

CELL_LIB_DIR              = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB_FILES            = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB_FILES            = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

SRAM_MASTER               = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR                  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF                  = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_KIT_LIB              = $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Enable flops are barred because their scan twins (sedfxtp) are slow, and
# plain clock gates because every gate must take the scan enable. and2_0
# beside several cells breaks the npc spacing rule (npc.2) of the full deck.
DONT_USE_CELLS            = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                            sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* \
                            sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlclkp_* \
                            sky130_fd_sc_hd__and2_0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. Port buffers and
# repair add cells after the floorplan, which the placed range allows for.
CORE_UTILIZATION          = 56
UTILIZATION_RANGE         = 55 63
DIE_ASPECT_RATIO          = 1.5
DIE_AREA_LIMIT            = 7.0

# Die width and height in um once the outline is frozen with the RTL. While
# it is empty, the outline follows the synthesized area.
DIE_SIZE                  = 3043.82 2029.12

PLACE_SITE                = unithd

# Resistance of one cut in ohms, for extraction
CUT_RESISTANCES           = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
CORE_MARGIN_X             = 5.06
CORE_MARGIN_Y             = 5.44

TAP_CELL_NAME             = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE              = 14
ROW_MIN_WIDTH             = 14

# Regions from the core's west edge, in um
LANE_STRIP_WIDTH          = 300
CHANNEL_WIDTHS            = 60 120 80 60
EAST_STRIP_WIDTH          = 91

MACRO_PLACE_HALO          = 10 10
MACRO_CHANNEL             = 60
SRAM_ROW_GRID             = 6.9
SRAM_TOP_OFFSET           = 0.8 1.5
SRAM_Y_PITCH              = 0.68

IO_PLACER_H               = met3
IO_PLACER_V               = met2
PIN_PITCH                 = 10

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

PDN_RAIL_WIDTH            = 0.48
PDN_MET4_WIDTH            = 1.6
PDN_MET4_PITCH            = 27.14
PDN_MET5_WIDTH            = 1.6
PDN_MET5_PITCH            = 27.2

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Clocks with their number of chains, which take scan_in and scan_out bits
# in this order: chains 0 to 3 for the lanes, 4 for the ring, 5 to 11 for
# the core.
SCAN_CHAINS               = lane0_clk 1 lane1_clk 1 lane2_clk 1 lane3_clk 1 ring_clk 1 core_clk 7
SCAN_BAND_HEIGHT          = 20

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Spare gate groups for metal-only changes, on a grid of this pitch in um
# over every standard-cell region
SPARE_PITCH               = 400

MIN_ROUTING_LAYER         = met1
MAX_ROUTING_LAYER         = met4
MIN_CLK_ROUTING_LAYER     = met3
PLACE_DENSITY             = 0.50

# Global-route capacity cuts, read by the congestion estimate after
# placement and by the routing stage. The placer never sees them, because it
# would inflate cells by them.
ROUTING_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1

# Reset trunks from each reset port and bypass multiplexer. A buf_16 every
# 1,000 um of met3 and met4 keeps the slew at its far end near 0.32 ns at
# ss, for 0.48 ns per mm. Loads are gathered in tiles (um) under leaf
# buffers, the larger one for more than 8 loads.
RESET_TRUNK_CELL          = sky130_fd_sc_hd__buf_16
RESET_TRUNK_PITCH         = 1000
RESET_TRUNK_LAYERS        = met3-met4
RESET_LEAF_CELLS          = sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
RESET_LEAF_TILE           = 200
RESET_LEAF_LOADS          = 24

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree builder picks its own buffers and inverters. A list of clock
# buffers alone gave trees three to five levels deeper and over 1 ns later.
# The skew bound is in ns.
CTS_MAX_SKEW              = 0.4

# The core trunk runs up to 3.7 mm to the south corners, so its nets take
# twice the width and spacing of met3 and met4 (um).
CTS_TRUNK_CLOCKS          = core_clk
CTS_TRUNK_WIDTH           = 0.6
CTS_TRUNK_SPACING         = 0.6

# Longest route of a trunk net, as a multiple of its pins' span, plus 50 um
TRUNK_LENGTH_FACTOR       = 1.3

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Margins in ns. Setup keeps about 1% of the core period for the routed
# wires, hold keeps room for the difference between estimate and extraction.
SETUP_SLACK_MARGIN        = 0.1
HOLD_SLACK_MARGIN         = 0.12

# Bound in ns from the reset pins to which the clock tree and routing stages
# repair the leaves of the reset trunks, which keeps 1 ns of the 6 ns of
# the constraints
RESET_REPAIR_BOUND        = 5.0

# Cells for the port buffers of the lane inputs and output ports, by delay
# at ff, of which the clock tree stage takes the first that meets hold
# there, as long as setup at ss keeps the margin in ns
HOLD_PORT_CELLS           = sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlygate4sd3_1
HOLD_PORT_SETUP_MARGIN    = 0.4

# Hold margin of the repair on extracted wires after the clock ECO, in ns.
# That repair reads the sign-off extraction, so the margin only covers the
# wires of its own changes and the fill after it.
ECO_HOLD_MARGIN           = 0.05

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

DIODE_CELL                = sky130_fd_sc_hd__diode_2
ANTENNA_RATIO_MARGIN      = 30

# Antenna gate area given to every SRAM input in the run-time copy of its
# LEF, in um2, because the kit's LEF has none.
SRAM_ANTENNA_GATE_AREA    = 0.06

FILL_CELLS                = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
                            sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Decap cells with their gate capacitance in fF, estimated from the drawn
# gate area of each cell at 8.3 fF/um2. The first pass fills the rows
# within DECAP_WINDOW um of the filter, the bank update logic and the
# larger clock drivers.
DECAP_CELLS               = sky130_fd_sc_hd__decap_12 55.7 sky130_fd_sc_hd__decap_8 34.1 \
                            sky130_fd_sc_hd__decap_6 23.2 sky130_fd_sc_hd__decap_4 12.4 \
                            sky130_fd_sc_hd__decap_3 7.0
DECAP_WINDOW              = 10

# Cells without logic, left out of the netlists written for simulation
PHYSICAL_CELLS            = sky130_fd_sc_hd__tapvpwrvgnd_1 $(FILL_CELLS) $(filter sky130%,$(DECAP_CELLS))

# Extraction rules of the kit at maximum and minimum RC, for the slow and
# fast corners
RCX_MAX_RULES             = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_MIN_RULES             = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

KLAYOUT_TECH              = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS                  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS                  = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

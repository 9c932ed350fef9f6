# ===========================================================================
# report_clocks_tight.mk : clock limits that no tree can meet
# ===========================================================================

CLOCK_LIMITS := core_clk  0.05 4.5 \
                lane0_clk 0.5  0.1 \
                lane1_clk 0.5  3.5 \
                lane2_clk 0.5  3.5 \
                lane3_clk 0.5  3.5

CLOCK_GATE_DISTANCE := 1

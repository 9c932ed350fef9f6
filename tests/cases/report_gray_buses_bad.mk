# ===========================================================================
# report_gray_buses_bad.mk : a lane that does not exist, a tight spread
# ===========================================================================

GRAY_LANES        := 0 1 2 3 4
GRAY_SPREAD_LIMIT := 0.01

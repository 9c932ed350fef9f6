# ===========================================================================
# unknown_read_bad.sed : core reset that keeps the last configuration
# ===========================================================================
# The core no longer asks the ring for its configuration after a core reset,
# so frame 0 opens with config_current, which has no reset, unwritten since.
s/need_config <= 1'b1;/need_config <= 1'b0;/

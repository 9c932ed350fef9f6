# ===========================================================================
# config_read.sed : core reset that keeps the last configuration
# ===========================================================================
# Bad input for make bench-unknown-bad, on rtl/config_ring.sv. The core no
# longer asks the ring for its configuration after a core reset, so frame 0
# opens with config_current, which has no reset and is unwritten since.
s/need_config <= 1'b1;/need_config <= 1'b0;/

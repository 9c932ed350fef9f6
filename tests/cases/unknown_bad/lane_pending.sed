# ===========================================================================
# lane_pending.sed : decoder's pending entry kept through a lane reset
# ===========================================================================
# Bad input for make bench-unknown-bad, on rtl/lane_decode.sv. The pending
# entry flag loses its lane reset, so the first edges of a lane reset can
# still write a pending entry, taken from whatever the flag captured.
# entry_valid is written as next_valid or the flag, which is the same in two
# states. The decoder's always_comb tests the flag with an if, which takes
# the else branch on an unknown, so the four-state run would not see this
# use without that term.
/^      pending_valid  <= 1'b0;$/d
/^      pending_valid  <= next_pending_valid;$/d
/^  \/\/ The elastic buffer keeps its write pointer through a lane reset/i\
  always_ff @(posedge lane_clock) begin\
    pending_valid <= next_pending_valid;\
  end\

s/^    entry_valid <= next_valid;$/    entry_valid <= next_valid | pending_valid;/

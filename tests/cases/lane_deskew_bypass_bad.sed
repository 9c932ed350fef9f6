# ===========================================================================
# lane_deskew_bypass_bad.sed : deskew whose head bypass compares the read pointer
# ===========================================================================
# The bypass misses an entry stored while the only entry leaves, so the head
# flag of that entry comes from its slot's content of 16 writes before.
s/if (store && write_pointer\[3:0\] == read_next\[3:0\]) begin/if (store \&\& write_pointer[3:0] == read_pointer[3:0]) begin/

# ===========================================================================
# lane_deskew_queued_bad.sed : deskew that counts a queued event of an unaligned lane
# ===========================================================================
# The output takes the lane's reject strobe as alignment, so on an unaligned
# lane the event queued behind a discarded marker is counted in d+1.
s/event_valid\[lane\] <= take & (head_kind == ENTRY_EVENT) & aligned\[lane\];/event_valid[lane] <= take \& (head_kind == ENTRY_EVENT) \& (aligned[lane] | marker_reject[lane]);/

# ===========================================================================
# lane_deskew_event_early_bad.sed : deskew that drops a left-out lane's event early
# ===========================================================================
# The output takes the lane's state from the coming decision one cycle
# ahead, from the closing flag's input and the vote on the markers held
# then, so the event taken in the last cycle before the decision is dropped.
s/event_valid\[lane\] <= take & (head_kind == ENTRY_EVENT) & aligned\[lane\];/event_valid[lane] <= take \& (head_kind == ENTRY_EVENT) \& aligned[lane] \& !(closing_next \& accept \& !holding[lane]);/

# ===========================================================================
# lane_deskew_event_decision_bad.sed : deskew that lets an event leave at the decision
# ===========================================================================
# The take no longer waits for the closing flag, so an event at the head in
# the decision cycle leaves with the lane's state from before the decision.
s/assign take          = head_valid & !head_marker & !lane_closing;/assign take          = head_valid \& !head_marker;/

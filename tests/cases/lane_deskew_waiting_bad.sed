# ===========================================================================
# lane_deskew_waiting_bad.sed : deskew that decides a waiting marker early
# ===========================================================================
# The release and reject strobes are high only in the cycle after a
# decision, so a window opened then starts one count ahead and is decided
# one cycle early. That is the window of a marker that waited behind a
# decided one, and of a marker that entered an empty FIFO in the decision
# cycle.
s/window_count <= 5'd1;/window_count <= (marker_release | (|marker_reject)) ? 5'd2 : 5'd1;/

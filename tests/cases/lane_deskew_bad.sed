# ===========================================================================
# lane_deskew_bad.sed : deskew that holds a marker in its lane's reset
# ===========================================================================
# In the first cycle of a lane reset the registered head flag still shows
# the marker, so without the reset term the decision counts the marker or
# releases it.
s/assign holding\[lane\] = head_marker & !lane_in_reset\[lane\];/assign holding[lane] = head_marker;/

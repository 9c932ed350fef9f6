# ===========================================================================
# setup.txt.sed : an event total that bins and drops cannot reach
# ===========================================================================
s/^balance_events .*/balance_events 1/

# ===========================================================================
# ring_resend.sed : ring reset that sends the pending buffer again
# ===========================================================================
# Bad input for make bench-unknown-bad, on rtl/config_ring.sv. A ring reset
# alone sets pending_valid instead of dropping the commit, so the node sends
# its pending buffer to the core again, although no commit has written it
# since the reset. At power-up both resets are low and the flag still
# clears. Where no commit is pending at the reset, the buffer holds the
# configuration that the core already has.
/^    if (!ring_reset_n) begin$/{
  n
  s/^      pending_valid <= 1'b0;$/      pending_valid <= ring_power_reset_n;/
}

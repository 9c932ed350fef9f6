# ===========================================================================
# frame_error_uncounted.sed : early accepted window not counted
# ===========================================================================
s/if (frame_error && (status.frame_errors != 8'hFF)) begin/if (1'b0 \&\& (status.frame_errors != 8'hFF)) begin/

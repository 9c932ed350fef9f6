# ===========================================================================
# misalign_uncounted.sed : lane left out of a window not counted
# ===========================================================================
s/if (misalign\[lane\] && (status.misalign\[lane\] != 8'hFF)) begin/if (1'b0 \&\& (status.misalign[lane] != 8'hFF)) begin/

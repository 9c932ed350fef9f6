# ===========================================================================
# expected_out.hex.sed : a bounded word of frame 2 below the bins seen
# ===========================================================================
# Line 2570 holds 532 nm raw word 0 of frame 2, which the queue burst fills.
2570s/.*/0000000000000000/

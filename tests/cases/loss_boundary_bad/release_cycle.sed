# ===========================================================================
# release_cycle.sed : closed frame misses a loss in its release cycle
# ===========================================================================
s/frame_lost <= open_lost | loss;/frame_lost <= open_lost;/

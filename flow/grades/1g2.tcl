# ============================================================================
# 1g2.tcl
# Flow settings of the 1.2 GHz grade
# ============================================================================

# The input leaves' lead before the mean register clock. Sign-off holds the
# port registers within 41.7 ps of the mean at 833 ps. In run R8 the
# earliest input register sat 20 ps further ahead than this estimate, so the
# lead is 10 ps under the 1.0 GHz grade's.
set input_lead 16.0

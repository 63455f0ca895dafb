# ============================================================================
# 1g0.tcl
# Flow settings of the 1.0 GHz grade
# ============================================================================

# The input leaves' lead before the mean register clock, set on the estimate
# under the specification's 35 ps, because the extracted tree of run R6 added
# 7.6 ps to it
set input_lead 26.0

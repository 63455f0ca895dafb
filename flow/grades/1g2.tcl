# ============================================================================
# 1g2.tcl
# Flow settings of the 1.2 GHz grade
# ============================================================================

# The input leaves' lead before the mean register clock. Sign-off holds the
# port registers within 41.7 ps of the mean at 833 ps. With a lead of 16 ps
# the earliest input register of run A1 lay 28.5 ps ahead on the estimate,
# and extraction adds about 13 ps, so the lead is 12 ps.
set input_lead 12.0

# The flow's constraints, with no budget on the scan ports
set flow_sdc $project_home/flow/grades/1g2.sdc

# Without the scan_en repair, the placement's design repair builds the
# scan_en tree with repeaters near the scan pins, one of them 31.3 um from
# every cluster in run G3, so the cluster sites cover 18 um around them in
# place of 20 um
set spare_cover 18.0

# ============================================================================
# 1g2.sdc
# Flow constraints of the 1.2 GHz grade
# ============================================================================

# Sign-off holds scan_en at 0 in func and times the scan ports in shift alone,
# at 1,250 ps of a 5 ns cycle. The flow leaves scan_en free so that the shift
# paths get hold repair, and at 833 ps with the stream budget its setup to
# the clock gates and scan enables missed by up to 138 ps (run G2), paths
# that sign-off never times. The setup repair at global route then worked on
# 4,427 such endpoints and stopped with GRT-0228. The flow's scan ports
# therefore take no budget in this grade.
set scan_budget 0

source [file join [file dirname [info script]] .. constraints kortrijk_spn.sdc]

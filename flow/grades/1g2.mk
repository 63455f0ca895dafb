# ============================================================================
# 1g2.mk
# The 1.2 GHz grade of kortrijk_spn
# ============================================================================

GRADE_NAME      := kortrijk_spn_1g2
GRADE_BUILD     := build/1g2
GRADE_VIEWS     := views/1g2
CLOCK_PERIOD_PS := 833
# About half the period, as at 1.0 GHz
RESET_BUDGET_PS := 420

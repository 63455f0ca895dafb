# ============================================================================
# 1g0.mk
# The 1.0 GHz grade of kortrijk_spn
# ============================================================================

GRADE_NAME      := kortrijk_spn
GRADE_BUILD     := build
GRADE_VIEWS     := views
CLOCK_PERIOD_PS := 1000
RESET_BUDGET_PS := 500

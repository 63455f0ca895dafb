# ============================================================================
# grade.tcl
# Speed grade figures of the own timing checks
# ============================================================================

# A figure of the grade from the environment, in ps. Without it the SDC would
# fall back on the 1.0 GHz figures, so a missing one stops the check.
proc grade_figure {check name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "$check: $name is not set, make passes the grade's figures"
  }
  return $::env($name)
}

# Period of clk as the constraints set it, which must be the grade's
proc grade_period {check} {
  set expected [grade_figure $check CLOCK_PERIOD_PS]
  set period   [get_property [get_clocks clk] period]
  if {abs($period - $expected) > 1e-3} {
    error "$check: clk has a period of $period ps, not the grade's $expected ps"
  }
  return $period
}

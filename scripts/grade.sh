# ============================================================================
# grade.sh
# Speed grade settings of the check scripts
# ============================================================================

# Sourced from the project folder. Make passes the grade's settings in the
# environment. A script run by hand with GRADE alone takes them from the
# grade's make file, so that it never falls back on the 1.0 GHz figures.
grade=${GRADE:-1g0}
grade_settings=flow/grades/$grade.mk
if [ ! -f "$grade_settings" ]; then
  echo "grade: GRADE is 1g0 or 1g2, not $grade"
  exit 1
fi

grade_value() {
  awk -v name="$1" '$1 == name && $2 == ":=" { print $3 }' "$grade_settings"
}

grade_build=${GRADE_BUILD:-$(grade_value GRADE_BUILD)}
clock_period_ps=${CLOCK_PERIOD_PS:-$(grade_value CLOCK_PERIOD_PS)}
reset_budget_ps=${RESET_BUDGET_PS:-$(grade_value RESET_BUDGET_PS)}
lead_target_ps=${LEAD_TARGET_PS:-$(awk -v name="lead_target_$grade" '$1 == name && $2 == ":=" { print $3 }' scripts/checks.mk)}

for setting in grade_build clock_period_ps reset_budget_ps lead_target_ps; do
  if [ -z "${!setting}" ]; then
    echo "grade: no ${setting^^} for grade $grade in $grade_settings or scripts/checks.mk"
    exit 1
  fi
done

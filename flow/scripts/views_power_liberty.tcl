# ============================================================================
# views_power_liberty.tcl
# Area and power lines of the Liberty views
# ============================================================================

# Figures of one corner as written by views_power.tcl
proc read_power_figures {file} {
  set channel [open $file]
  set figures [read $channel]
  close $channel
  if {[catch {dict size $figures}]} {
    error "views_power_liberty: $file is no dict"
  }
  foreach key {corner period_ps total_mw leakage_mw dynamic_mw} {
    if {![dict exists $figures $key]} {
      error "views_power_liberty: no $key in $file"
    }
  }
  foreach key {period_ps total_mw leakage_mw dynamic_mw} {
    set value [dict get $figures $key]
    if {![string is double -strict $value] || $value < 0.0} {
      error "views_power_liberty: $key of $file is '$value'"
    }
  }
  return $figures
}

# Lines for the view's cell group, as a dict of two texts: cell, for the cell
# group ahead of its pins, and clk, for the clk pin group after its
# capacitance. The view's units must be leakage_power_unit 1pW, voltage_unit
# 1v and capacitive_load_unit (1,fF), which make the energy unit 1 fJ.
#
# OpenSTA takes an input pin's internal power as the mean of rise_power and
# fall_power times the pin's transition density, two per period on a clock
# pin. Half the dynamic energy of a cycle on each edge therefore gives the
# whole dynamic power once the chip clocks clk at the figures' period.
proc power_liberty_lines {figures die_area} {
  set leakage_pw [expr {[dict get $figures leakage_mw] * 1e9}]
  set edge_fj    [expr {[dict get $figures dynamic_mw] * 1e-3 * [dict get $figures period_ps] * 1e-12 / 2.0 * 1e15}]

  set cell [join [list \
    [format "    area : %.3f;" $die_area] \
    [format "    cell_leakage_power : %.1f;" $leakage_pw]] \n]

  set clk [join [list \
    "      internal_power() \{" \
    "        rise_power(scalar) \{" \
    [format "          values(\"%.3f\");" $edge_fj] \
    "        \}" \
    "        fall_power(scalar) \{" \
    [format "          values(\"%.3f\");" $edge_fj] \
    "        \}" \
    "      \}"] \n]

  return [dict create cell $cell clk $clk]
}

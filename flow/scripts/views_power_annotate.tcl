# ============================================================================
# views_power_annotate.tcl
# Leakage and clock power written into the Liberty views
# ============================================================================

source [file join [file dirname [info script]] views_power_liberty.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set corners   $::env(VIEWS_CORNERS)

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

foreach corner $corners {
  set figures [read_power_figures $views_dir/power/kortrijk_spn_$corner.power]
  if {[dict get $figures corner] ne $corner} {
    error "views_power_annotate: the power figures of $corner name corner [dict get $figures corner]"
  }
  foreach analysis {late early} {
    set view $views_dir/kortrijk_spn_${corner}_$analysis.lib
    set text [read_text $view]
    if {[string first "cell_leakage_power" $text] >= 0} {
      error "views_power_annotate: $view holds power already"
    }

    # The cell area that the view writer set is the die
    if {![regexp {\n    area : ([0-9.]+);\n} $text -> die_area]} {
      error "views_power_annotate: no cell area in $view"
    }
    set lines [power_liberty_lines $figures $die_area]
    if {![regsub {\n    area : [0-9.]+;\n} $text "\n[dict get $lines cell]\n" text]} {
      error "views_power_annotate: cell area of $view not replaced"
    }

    # The internal power goes right after the clock pin's capacitance
    set pattern {(\n    pin\("clk"\) \{\n      direction : input;\n      clock : true;\n      capacitance : [^\n]*\n)}
    if {[regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} [dict get $lines clk]]\n" text] != 1} {
      error "views_power_annotate: no clk pin group in $view"
    }

    set channel [open $view.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $view.part $view
    puts [format "views_power_annotate: %s, leakage %.3f mW, dynamic %.3f mW, total %.3f mW" \
      [file tail $view] [dict get $figures leakage_mw] [dict get $figures dynamic_mw] \
      [dict get $figures total_mw]]
  }
}

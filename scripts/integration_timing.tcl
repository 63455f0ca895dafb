# ============================================================================
# integration_timing.tcl
# One kortrijk_spn instance timed with its integration SDC
# ============================================================================

# The hand-off netlist and the SPEF of one corner are timed with the
# integration SDC of the views folder, in one mode, as the chip times one
# instance alone. The chip sets no grade, so neither does the check, and the
# copy must apply the grade of its views by default. The check fails on a
# negative setup or hold slack, on an SDC that does not load or applies
# another grade, and on a slack that is not a number.
# CHECK_INSERTION replaces the insertion delay of the SDC's table.

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] grade.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set corner    $::env(CHECK_CORNER)
set mode      $::env(CHECK_MODE)
set sdc       $views_dir/${design_name}_integration.sdc

suppress_msg 1212 1140
foreach file [liberty_files [string toupper $corner]] {
  read_liberty $file
}
read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/${design_name}_$corner.spef

set ::kortrijk_spn_mode   $mode
set ::kortrijk_spn_corner $corner
if {[info exists ::env(CHECK_INSERTION)]} {
  set ::kortrijk_spn_insertion $::env(CHECK_INSERTION)
}
read_sdc $sdc

# The grade's period and reset budget in func. Shift is the same in every
# grade.
if {$::kortrijk_spn_grade ne $grade} {
  error "integration_timing: $sdc applies grade $::kortrijk_spn_grade, not $grade"
}
if {$mode eq "func"} {
  set period [grade_period integration_timing]
  set expected_budget [grade_figure integration_timing RESET_BUDGET_PS]
  if {abs($::reset_budget - $expected_budget) > 1e-3} {
    error "integration_timing: $sdc gives rst_n $::reset_budget ps, not the grade's $expected_budget ps"
  }
} else {
  set period [get_property [get_clocks clk] period]
}

# Worst path of one side: {slack endpoint}
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    error "integration_timing: no $side path at $::corner in $::mode"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "integration_timing: $side slack '$slack' is not a number"
  }
  return [list $slack [get_full_name [get_property $path endpoint]]]
}

lassign [worst_path max] setup_slack setup_end
lassign [worst_path min] hold_slack hold_end

puts [format "\n%s, %s, integration SDC of grade %s, clk at %.0f ps, rst_n %.0f ps, insertion %s ps\n" \
  $corner $mode $grade $period $::reset_budget $::insertion]
puts [format "%-6s %10s  %s" Check Slack Endpoint]
puts [format "%-6s %10.1f  %s" setup $setup_slack $setup_end]
puts [format "%-6s %10.1f  %s" hold $hold_slack $hold_end]
puts ""
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

if {$setup_slack < 0 || $hold_slack < 0} {
  puts "integration_timing: negative slack at $corner in $mode"
  exit 1
}
puts "integration_timing: no negative slack at $corner in $mode"

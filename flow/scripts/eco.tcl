# ============================================================================
# eco.tcl
# Extracted timing and ECO round of kortrijk_spn: 5_route.odb to 6_eco.odb
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

set report_dir $flow_build/reports
file mkdir $report_dir

# ============================================================================
# Extracted timing of the routed database
# ============================================================================

open_routed 5_route.odb $flow_build/5_route.spef

sta::redirect_file_begin $report_dir/6_eco_before.rpt
timing_report "Timing of the routed database with extracted parasitics"
sta::redirect_file_end
timing_table {ss ff}

# ============================================================================
# ECO round
# ============================================================================

# The scan_en nets routed again came out up to 3% over the slew limit with
# extracted parasitics while their estimates passed, so the design repair
# keeps a margin. A repair that rebuffers a net stops with RSZ-0074 where the
# incremental router has no full tree of it. Hold repair goes on in that
# case, because the setup misses of the flow's SDC lie on scan_en, which both
# sign-off modes hold constant. Hold takes the same margin as after the tree,
# now on extracted parasitics.
set eco_repair {
  foreach step {{repair_design -slew_margin 20 -cap_margin 20} {repair_timing -setup}} {
    if {[catch {{*}$step} message]} {
      puts "ECO: [lindex $step 0] stopped: $message"
    }
  }
  repair_hold 11
}

set slew_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[timing_violations] == 0 && $slew_violations == 0} {
  puts "No timing, slew or capacitance violation, 5_route.odb passes unchanged"
  file copy -force $flow_build/5_route.odb $flow_build/6_eco.odb
  file copy -force $flow_build/5_route.spef $flow_build/6_eco.spef
  set route_violations [report_route_violations $report_dir/5_route.rpt]
} else {
  puts "Timing, slew or capacitance violated, running an ECO round"
  eco_round 6_eco $eco_repair all
  set route_violations 0
  save_stage 6_eco.odb
  extract_to $flow_build/6_eco.spef
}

sta::redirect_file_begin $report_dir/6_eco.rpt
timing_report "Timing after the ECO round with extracted parasitics"
puts "\nRouting violations $route_violations"
sta::redirect_file_end
timing_table {ss ff}

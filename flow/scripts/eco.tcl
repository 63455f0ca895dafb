# ============================================================================
# eco.tcl
# Extracted timing, ECO round and final views of kortrijk_spn
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_stage 5_route.odb both
set_parasitics
set ::clock_tree_built 1
read_sdc $flow_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir

# ============================================================================
# Extracted timing of the routed database
# ============================================================================

proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc write_views {} {
  global flow_build
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend physical $name
    }
  }
  write_def $flow_build/6_final.def
  write_verilog -remove_cells [lsort -unique $physical] $flow_build/6_final.v
}

proc timing_violations {} {
  set count 0
  foreach corner {ss ff} {
    foreach side {max min} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
        incr count
      }
    }
  }
  return $count
}

read_parasitics $flow_build/5_route.spef

sta::redirect_file_begin $report_dir/6_eco_before.rpt
puts "Timing of the routed database with extracted parasitics\n"
timing_table {ss ff}
puts [format "\nSlew violations %d, capacitance violations %d\n" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
timing_table {ss ff}

# The routed database has the count of the route stage
set route_violations 0
set route_report [open $report_dir/5_route.rpt]
regexp {Detailed route violations: (\d+)} [read $route_report] - route_violations
close $route_report

# ============================================================================
# ECO round
# ============================================================================

set slew_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[timing_violations] == 0 && $slew_violations == 0} {
  puts "No timing, slew or capacitance violation, 5_route.odb is final"
  file copy -force $flow_build/5_route.odb $flow_build/6_final.odb
  file copy -force $flow_build/5_route.spef $flow_build/6_final.spef
  write_views
} else {
  puts "Timing, slew or capacitance violated, running an ECO round"

  # Masters as they stand, to tell new and resized cells afterwards
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # The scan_en nets routed again came out up to 3% over the slew limit with
  # extracted parasitics while their estimates passed, so the design repair
  # keeps a margin. A repair that rebuffers a net stops with RSZ-0074 where
  # the incremental router has no full tree of it. Hold repair goes on in
  # that case, because the setup misses of the flow's SDC lie on scan_en,
  # which both sign-off modes hold constant.
  foreach step {{repair_design -slew_margin 20 -cap_margin 20} {repair_timing -setup}} {
    if {[catch {{*}$step} message]} {
      puts "ECO: [lindex $step 0] stopped: $message"
    }
  }
  # The same hold margin as after the tree, now on extracted parasitics
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 11
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] &&
        [dict get $before $inst] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  global_route -end_incremental

  # A detailed route over the old wires stopped after 40 minutes with
  # DRT-1231 on a scan pin whose net was not touched, and it works over the
  # whole die anyway. Every signal wire is therefore removed and the design is
  # routed again on its global routes.
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets to route again"

  set fill_cells {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  connect_supplies

  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
  if {$route_violations > 0} {
    error "$route_violations routing violations remain after the ECO round"
  }

  check_placement -verbose
  require_supplies
  save_stage 6_final.odb
  write_views

  # The views are written, so extraction may now rewrite the wires in memory
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_build/6_final.spef
  read_parasitics $flow_build/6_final.spef

  source [file join [file dirname [info script]] hold_fix.tcl]
}

# ============================================================================
# Final reports
# ============================================================================

sta::redirect_file_begin $report_dir/6_final.rpt
puts "Timing with extracted parasitics\n"
timing_table {ss ff}
puts "\nClock tree at SS\n"
clock_summary ss
puts [format "\nSlowest clock pin transition %.1f ps" [clock_sink_slew]]
puts [format "\nSlew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "\nRouting violations $route_violations\n"
report_wire_length -detailed_route -summary
puts ""
cell_summary
puts ""
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

if {[timing_violations] > 0} {
  puts "Timing is still violated after the ECO round"
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  puts "Slew or capacitance limits are still broken after the ECO round"
}

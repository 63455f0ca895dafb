# ============================================================================
# hold_fix.tcl
# Last hold repair on the routed ECO database
# ============================================================================

# The ECO round routes every signal net again, clock nets included, which
# moves a few hold paths by up to 16 ps after their repair. The endpoints
# under the margin get their hold delay here, and the data nets are routed
# again while the clock nets keep their wires, so the clock arrivals stay as
# the repair saw them. Routing only the nets whose pins changed stopped on
# DRT-1231 (a gather flop's SE pin without an access point) after three
# iterations of 17 minutes each, with 65 violations left.

set hold_fix_margin 11

set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

proc hold_endpoints {margin} {
  set count 0
  foreach corner {ss ff} {
    incr count [llength [find_timing_paths -path_delay min -scenes $corner \
      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $count
}

set endpoints [hold_endpoints $hold_fix_margin]
puts "Hold fix: $endpoints endpoints under $hold_fix_margin ps at SS or FF"
if {$endpoints > 0} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before $inst [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_fix_margin
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters_before $inst] &&
        [dict get $masters_before $inst] eq [[$inst getMaster] getName] &&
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

  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "Hold fix: $rerouted data nets to route again"

  filler_placement $fill_cells
  connect_supplies
  detailed_route -output_drc $report_dir/6_hold_fix_drc.rpt -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
  if {$route_violations > 0} {
    error "$route_violations routing violations remain after the hold fix"
  }

  check_placement -verbose
  require_supplies
  save_stage 6_final.odb
  write_views

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_build/6_final.spef
  read_parasitics $flow_build/6_final.spef
  puts "Hold fix: [hold_endpoints 0] endpoints with negative hold slack remain"
}

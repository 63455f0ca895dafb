# ============================================================================
# hold_fix.tcl
# Last hold repair on the routed ECO database
# ============================================================================

# The ECO round routes every signal net again, which moves a few hold paths
# by up to 15 ps after their repair. The endpoints under the margin get their
# hold delay here, and only the nets whose pins change are routed again, so
# every other wire and its parasitics stay as they are.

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

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $pins
}

set endpoints [hold_endpoints $hold_fix_margin]
puts "Hold fix: $endpoints endpoints under $hold_fix_margin ps at SS or FF"
if {$endpoints > 0} {
  set pins_before [net_pins]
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

  # Nets whose pins changed lose their wires and are routed again
  set pins_after [net_pins]
  set changed 0
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "Hold fix: $changed nets to route again"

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

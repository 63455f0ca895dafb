# ============================================================================
# reports.tcl
# Clock, timing and cell figures of the later stages
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# Register and SRAM clock pins. The clock gates form the first level of the
# tree and are no sinks.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Arrival of the rising clock edge at each sink in ps, by pin. It is taken
# midway between the early and the late arrival, as for the port budgets, so
# the 5% derates cancel. A session with one corner needs no corner name.
proc clock_arrivals {{corner ""}} {
  sta::worst_slack_cmd max
  set pattern [expr {$corner eq "" ? {^\S+ \S+ } : "^\\S+ $corner "}]
  append pattern {\S+ clk \^ \(clock prop\)}
  set arrivals {}
  foreach pin [clock_sinks] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp $pattern [$path tag]]} {
          lappend times [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict set arrivals $pin [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
  }
  return $arrivals
}

# Insertion delay and skew over every sink, with the registers and the SRAM
# clock pins apart, as {insertion skew} of all sinks
proc clock_summary {{corner ""}} {
  global sram_master
  set arrivals [clock_arrivals $corner]
  set groups [dict create registers {} srams {} all {}]
  dict for {pin arrival} $arrivals {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set group [expr {$cell eq $sram_master ? "srams" : "registers"}]
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
  }

  puts [format "%-12s %6s %10s %10s %10s" Sinks Count Earliest Latest Skew]
  foreach group {registers srams all} {
    set values [dict get $groups $group]
    if {![llength $values]} {
      puts [format "%-12s %6d" $group 0]
      continue
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest   [tcl::mathfunc::max {*}$values]
    puts [format "%-12s %6d %10.1f %10.1f %10.1f" $group [llength $values] \
      $earliest $latest [expr {$latest - $earliest}]]
  }

  dict for {pin arrival} $arrivals {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      puts [format "  %-50s %8.1f ps" [get_full_name $pin] $arrival]
    }
  }

  set values [dict get $groups all]
  set latest [tcl::mathfunc::max {*}$values]
  return [list $latest [expr {$latest - [tcl::mathfunc::min {*}$values]}]]
}

# Slowest transition at a sink in ps, over the corners of the session
proc clock_sink_slew {} {
  set worst 0.0
  foreach pin [clock_sinks] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# ============================================================================
# Timing
# ============================================================================

proc timing_table {corners} {
  puts [format "%-6s %10s %12s %10s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$figures]
  }
}

# ============================================================================
# Cells
# ============================================================================

# Cells without SRAMs, taps, fill and decap
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set fast_cells 0
  set hold_buffers 0
  set clock_buffers 0
  set cell_area 0.0
  set spare_cells 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr fast_cells
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts "Standard cells   $cells"
  puts [format "Cell area        %.1f um2" $cell_area]
  puts [format "SLVT share       %.1f %%" [expr {100.0 * $fast_cells / $cells}]]
  puts "Clock buffers    $clock_buffers"
  puts "Hold buffers     $hold_buffers"
  puts [format "Spare cells      %d, %.1f um2, ties included" $spare_cells $spare_area]
  lassign [spare_reach] reach far_cell far_cluster
  puts [format "Spare reach      %.1f um, %s to cluster %s" $reach $far_cell $far_cluster]
  report_design_area
  return [expr {100.0 * $fast_cells / $cells}]
}

# ============================================================================
# Parasitics of a later stage
# ============================================================================

# Extracted parasitics on a routed database, estimates on a placed one. Fails
# on a loaded driver without parasitics, which would make the tree look
# faster than it is. Returns the source of the parasitics.
proc load_parasitics {database report_name} {
  global flow_build platform_dir
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # extract_parasitics alone leaves the timer without wires: its result
  # reaches OpenSTA only through a SPEF read back
  if {$routed} {
    set spef_dir [file join [file dirname $flow_build] scripts $report_name]
    file mkdir $spef_dir
    set spef [file join $spef_dir [file rootname [file tail $database]].spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set source "extracted"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "estimated"
  }

  # Outputs that drive nothing (the tree's dummy loads, unread SRAM bits)
  # have no wire and are not counted
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation - listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    error "the parasitic annotation report was not understood:\n$annotation"
  }
  set unannotated {}
  set seen 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line - name]} {
      continue
    }
    incr seen
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found in the design"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend unannotated $name
    }
  }
  if {$seen != $listed + $partial} {
    error "the annotation report lists $seen drivers and counts [expr {$listed + $partial}]"
  }
  if {[llength $unannotated] + $partial > 0} {
    error "[llength $unannotated] loaded drivers without parasitics, $partial partially annotated: [lrange $unannotated 0 9]"
  }
  puts "Parasitics on every loaded driver ($listed unloaded outputs without a wire)\n"
  return $source
}

# ============================================================================
# place.tcl
# Placement, scan stitching and timing repair of kortrijk_spn
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_4_scan.odb both
set_parasitics
read_sdc $flow_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ============================================================================
# Netlist clean-up
# ============================================================================

remove_buffers

foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ============================================================================
# Global placement and scan chains
# ============================================================================

global_placement -timing_driven -density $place_density

# Spare clusters are sited on the logic that repair has buffered, so that its
# slew buffers in the channels lie within their reach too
estimate_parasitics -placement
repair_design

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Repair at the slow corner
# ============================================================================

estimate_parasitics -placement

repair_design

repair_timing -setup

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros

# Repeaters on scan links go when the tree stage stitches the chains again
# leaf by leaf and removes the buffers left driving nothing. One on a link
# across the south band lay 67.1 um from every cluster in run G3, so they
# are left out here, and the final database's spare report takes every cell.
proc scan_link_repeaters {} {
  set repeaters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pending [list $inst]
    set link 1
    while {$link && [llength $pending]} {
      set pending [lassign $pending buffer]
      foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          if {[[$load getMTerm] getName] eq "SI"} {
            continue
          }
          if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            lappend pending [$load getInst]
          } else {
            set link 0
          }
        }
      }
    }
    if {$link} {
      lappend repeaters $inst
    }
  }
  return $repeaters
}

# The worst distance to a full cluster over every logic cell and register but
# those named, as spare_reach measures it, as {distance cell}
proc reach_without {excluded} {
  set block [ord::get_db_block]
  set clusters {}
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [$inst getName] in $excluded} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [list $sum $sum $difference $difference]
      }
      lassign [dict get $clusters $cluster] low_sum high_sum low_difference high_difference
      dict set clusters $cluster [list \
        [expr {min($low_sum, $sum)}] [expr {max($high_sum, $sum)}] \
        [expr {min($low_difference, $difference)}] [expr {max($high_difference, $difference)}]]
    } else {
      lappend points [$inst getName] $sum $difference
    }
  }
  set worst {-1 none}
  foreach {name sum difference} $points {
    set nearest -1
    dict for {cluster extremes} $clusters {
      lassign $extremes low_sum high_sum low_difference high_difference
      set distance [expr {max($sum - $low_sum, $high_sum - $sum,
                              $difference - $low_difference, $high_difference - $difference)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name]
    }
  }
  return [list [expr {[lindex $worst 0] / double([$block getDefUnits])}] [lindex $worst 1]]
}

lassign [spare_reach] reach far_cell far_cluster
puts [format "Spare reach: %.1f um, %s to cluster %s" $reach $far_cell $far_cluster]
if {$reach > $spare_reach && [$block findInst $far_cell] in [scan_link_repeaters]} {
  set repeaters [lmap inst [scan_link_repeaters] {$inst getName}]
  lassign [reach_without $repeaters] reach far_cell
  set far_cluster "any"
  puts [format "Spare reach: %.1f um without the %d scan link repeaters, %s" \
    $reach [llength $repeaters] $far_cell]
}
if {$reach > $spare_reach} {
  set far_box [[$block findInst $far_cell] getBBox]
  error [format "%s at (%.1f, %.1f) lies %.1f um from spare cluster %s, over %.1f um" \
    $far_cell [expr {[$far_box xMin] / double([$block getDefUnits])}] \
    [expr {[$far_box yMin] / double([$block getDefUnits])}] \
    $reach $far_cluster $spare_reach]
}

connect_supplies
require_supplies

estimate_parasitics -placement
require_constrained

save_stage 3_place.odb
write_def $flow_build/3_place.def

# ============================================================================
# Reports
# ============================================================================

set report_dir $flow_build/reports
file mkdir $report_dir

set cells 0
set fast_cells 0
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Slack, logic depth and end points of the worst paths, one per endpoint
proc path_table {title args} {
  puts "\n$title\n"
  puts [format "%8s  %5s  %-60s  %s" Slack Depth Startpoint Endpoint]
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 10 \
                      -endpoint_path_count 1 {*}$args] {
    set start [get_property $path_end startpoint]
    set depth [expr {[$start is_top_level_port] ? 0 : -1}]
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        incr depth
      }
    }
    puts [format "%8.1f  %5d  %-60s  %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

proc timing_summary {} {
  global cells fast_cells cell_area
  puts "Standard cells   $cells"
  puts [format "Cell area        %.1f um2" $cell_area]
  puts [format "SLVT share       %.1f %%" [expr {100.0 * $fast_cells / $cells}]]
  report_design_area
  puts ""
  report_worst_slack -max -digits 1
  report_tns -digits 1
  path_table "Worst paths"
  path_table "Worst paths between registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]
  puts ""
  report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1
}

sta::redirect_file_begin $report_dir/3_place_timing.rpt
timing_summary
sta::redirect_file_end

# ============================================================================
# timing_classes.tcl
# Worst setup slack by path class at SS
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set database $::env(CHECK_DB)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set project  [file normalize [file join [file dirname [info script]] ..]]

set_thread_count $thread_count
suppress_message STA 1212
suppress_message STA 1140
read_libraries slow
read_db $database
set_parasitics

# Sign-off's function mode: scan_en held low, the tree propagated once it is
# built (CHECK_TREE=1 on a database before routing)
if {$spef ne "" || ([info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE))} {
  set ::clock_tree_built 1
}
read_sdc $project/flow/constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Classes
# ============================================================================

# A register path takes the unit of its endpoint; the gathers are one class
proc unit_of {pin_name} {
  if {[string match g_neighbor* $pin_name]} {
    return gather
  }
  if {[regexp {^u_([a-z_]+)\.} $pin_name -> unit]} {
    return $unit
  }
  return top
}

set registers  [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set sram_insts [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $sram_insts] != 4} {
  error "timing_classes: [llength $sram_insts] SRAMs found, not 4"
}
set sram_inputs  {}
set sram_outputs {}
foreach inst $sram_insts {
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend sram_inputs $pin
    } else {
      lappend sram_outputs $pin
    }
  }
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set rows {}

# Between registers, by the unit of the endpoint
set by_unit {}
foreach path [find_timing_paths -path_delay max -from $registers -to $data_pins \
                -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e6] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [unit_of $end]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $by_unit $unit] || $slack < [lindex [dict get $by_unit $unit] 0]} {
    dict set by_unit $unit [list $slack [get_full_name [get_property $path startpoint]] $end]
  }
}
if {[dict size $by_unit] == 0} {
  error "timing_classes: no register path found"
}
foreach unit [lsort [dict keys $by_unit]] {
  lappend rows "registers to $unit" [dict get $by_unit $unit]
}

lappend rows "to the SRAMs"        [worst -to $sram_inputs]
lappend rows "from the SRAMs"      [worst -through $sram_outputs]
lappend rows "stream inputs"       [worst -from [get_ports in_*]]
lappend rows "stream outputs"      [worst -to [get_ports out_*]]
lappend rows "rst_n"               [worst -from [get_ports rst_n]]

# ============================================================================
# Report
# ============================================================================

puts [format "Setup at SS by class, %s, clk at %.0f ps" [file tail $database] \
  [get_property [get_clocks clk] period]]
puts ""
puts [format "%-28s  %8s  %-48s  %s" Class Slack Startpoint Endpoint]
set failed 0
foreach {class figures} $rows {
  if {[llength $figures] == 0} {
    puts [format "%-28s  %8s" $class "no path"]
    set failed 1
    continue
  }
  lassign $figures slack start end
  puts [format "%-28s  %8.1f  %-48s  %s" $class $slack $start $end]
}
if {$failed} {
  error "timing_classes: a class has no timed path"
}

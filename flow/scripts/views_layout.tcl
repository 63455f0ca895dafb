# ============================================================================
# views_layout.tcl
# Abstract, netlists and parasitics of kortrijk_spn
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set stage     $::env(VIEWS_STAGE)

set_thread_count $thread_count
suppress_message STA 1212
foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $flow_build/$stage.odb

# ============================================================================
# Netlists
# ============================================================================

# Taps, fill and decap have no timing and no signal pins, so they are left
# out of the timing netlist and kept in the one with supplies
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $views_dir/$design_name.v
write_verilog -include_pwr_gnd $views_dir/${design_name}_pg.v

# ============================================================================
# Parasitics
# ============================================================================

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ASAP7 has one extraction rule set, so the three corners share one
# extraction. A placed database gets the flow's placement estimate instead.
set spef $views_dir/${design_name}_ss.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  set_parasitics
  estimate_parasitics -placement -spef_file $spef
}
foreach corner {tt ff} {
  file copy -force $spef $views_dir/${design_name}_$corner.spef
}

# ============================================================================
# Abstract
# ============================================================================

# The port keeps the signal type of the netlist, so the abstract would
# declare clk USE SIGNAL. The database is not saved.
[[ord::get_db_block] findBTerm clk] setSigType CLOCK

# Written last, because make takes the abstract as the mark of a whole run
write_abstract_lef $views_dir/$design_name.lef

puts "views_layout: $stage, [expr {$routed ? {extracted} : {estimated}}] parasitics"

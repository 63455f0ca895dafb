# ============================================================================
# final.tcl
# Views, parasitics and timing of the changed layout
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]
source [file join [file dirname [info script]] .. .. flow scripts reports.tcl]

set eco_build [file normalize $::env(ECO_BUILD)]

set_thread_count $thread_count
suppress_message STA 1212
suppress_message STA 1140
read_libraries both
read_db $eco_build/6_final.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $flow_sdc

set block [ord::get_db_block]

# ============================================================================
# DEF and netlist
# ============================================================================

set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
write_def $eco_build/6_final.def
write_verilog -remove_cells [lsort -unique $physical] $eco_build/6_final.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules hold one process corner, so the SPEF of each
# corner is the same extraction, as in the views. Extraction rewrites the
# wires in memory, so it follows every write of the layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner {ss tt ff} {
  file copy -force $eco_build/6_final.spef $eco_build/6_final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $eco_build/6_final_$corner.spef
}

# ============================================================================
# Reports
# ============================================================================

# Paths through the nets that the change made
set changed_nets [get_nets eco_*]

set report_dir $eco_build/reports
file mkdir $report_dir
sta::redirect_file_begin $report_dir/6_final.rpt
puts "Timing of the whole block with extracted parasitics\n"
timing_table {ss ff}
puts [format "\nHold endpoints under 10 ps at SS or FF: %d" [llength [find_timing_paths \
  -path_delay min -slack_max 10 -group_path_count 100000 -endpoint_path_count 1]]]
puts [format "Slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts ""
cell_summary
puts "\nWorst setup path through the changed nets at SS\n"
report_checks -path_delay max -scenes ss -through $changed_nets -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
puts "\nWorst hold path through the changed nets at FF\n"
report_checks -path_delay min -scenes ff -through $changed_nets -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
puts "\nWorst paths of the block\n"
report_checks -path_delay max -scenes ss -group_path_count 1 -digits 1
report_checks -path_delay min -scenes ff -group_path_count 1 -digits 1
sta::redirect_file_end

# Slack of each register that a changed net feeds, for the record
set endpoints {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
sta::redirect_file_begin $report_dir/6_final_changed.rpt
# The worst setup slack of every corner is SS's and the worst hold FF's
puts [format "%-60s %10s %10s" Endpoint "Setup SS" "Hold FF"]
foreach endpoint [lsort $endpoints] {
  set pin [get_pins $endpoint]
  puts [format "%-60s %10.1f %10.1f" $endpoint [get_property $pin slack_max] \
    [get_property $pin slack_min]]
}
sta::redirect_file_end

puts "Changed layout: 6_final.def, 6_final.v, 6_final_ss.spef, 6_final_tt.spef, 6_final_ff.spef, reports"

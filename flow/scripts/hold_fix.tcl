# ============================================================================
# hold_fix.tcl
# Last hold repair of kortrijk_spn: 6_eco.odb to 6_final.odb
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

set report_dir $flow_build/reports
file mkdir $report_dir

# The ECO round routes every signal net again, clock nets included, which
# moves a few hold paths by up to 16 ps after their repair. The endpoints
# under the margin get their hold delay here, and the data nets are routed
# again while the clock nets keep their wires, so that the clock arrivals stay
# as the repair saw them. Routing only the nets whose pins changed stopped on
# DRT-1231 (a gather flop's SE pin without an access point) after three
# iterations of 17 minutes each, with 65 violations left.
#
# The block keeps +10 ps of hold at every corner on its own timing, the
# margin that the chip has on flat timing. Routing the data nets again took
# up to 1.3 ps from a repaired path (run R3: +11.0 ps on the repair's
# estimate, +9.7 ps routed), so the repair margin lies 1.5 ps above the
# target. A scan link or shift path inside one leaf has about 12 ps without
# a buffer. After the ECO round of run R6, 1,219 endpoints lay under 13 ps
# and 71 under 11.5 ps, and the repair at 13 ps gave each of the 1,219 a delay
# cell. A second round runs only where the routed result misses the target.
set hold_target     10
set hold_fix_margin 11.5
set hold_fix_rounds 2

open_routed 6_eco.odb $flow_build/6_eco.spef
set route_violations [report_route_violations $report_dir/6_eco.rpt]

# A net that bears a cell's name is no Verilog. The tree stage inserted the
# reset hold cells with a net of the cell's own name, since insert_buffer
# appends the same number to both, and Verilator stopped on the netlist of
# run R9 (instance has the same name as variable). Such nets are renamed. The
# timer keeps their parasitics, and extraction waits for the end of the
# stage, since it rewrites the wires in memory and the router then stopped on
# a clock net (DRT-0206).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
    error "net $name, named like a cell, cannot take the name $new_name"
  }
  incr renamed
}
puts "Hold fix: $renamed nets named like a cell renamed"

set database 6_eco.odb
for {set round 1} {$round <= $hold_fix_rounds} {incr round} {
  set under_target [hold_endpoints $hold_target]
  set under_margin [hold_endpoints $hold_fix_margin]
  puts "Hold fix: $under_target endpoints under $hold_target ps and $under_margin\
    under $hold_fix_margin ps at SS or FF"
  if {$round == 1 ? $under_margin == 0 : $under_target == 0} {
    break
  }
  puts "Hold fix: round $round"
  eco_round 6_hold_fix_$round "repair_hold $hold_fix_margin" data
  set route_violations 0
  set database 6_final.odb
  save_stage 6_final.odb
  write_views
  extract_to $flow_build/6_final.spef
}
if {$round > $hold_fix_rounds} {
  set under_target [hold_endpoints $hold_target]
  puts "Hold fix: $under_target endpoints under $hold_target ps after $hold_fix_rounds rounds"
}
if {$database eq "6_eco.odb"} {
  puts "Hold fix: nothing to repair, 6_eco.odb is final but for the names"
  save_stage 6_final.odb
  write_views
  extract_to $flow_build/6_final.spef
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
puts [format "Hold endpoints under %d ps at SS or FF: %d\n" $hold_target [hold_endpoints $hold_target]]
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
  puts "Timing is still violated after the hold fix"
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  puts "Slew or capacitance limits are still broken after the hold fix"
}

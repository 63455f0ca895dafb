# ============================================================================
# route.tcl
# Global and detailed routing of kortrijk_spn
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_stage 4_cts.odb both
set_parasitics
set ::clock_tree_built 1
read_sdc $flow_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set report_dir $flow_build/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================

# The platform's own reduction of every routing layer
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

pin_access

# Without -allow_congestion the router stops on any overflow left after its
# iterations
global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing

# The repair of the tree stage leaves scan_en short at the clock gates once
# the wires are known. Only the flow constraints time that path at 1 GHz.
# Hold takes the HB delay cells, as after the tree. Without them the repair of
# run R6 put in 191 BUFx2, at 0.72 uW each on the workload at TT against
# 0.19 uW for an HB4xp67.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup
  repair_reset_hold 10
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 10
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
}

save_stage 5_1_grt.odb

sta::redirect_file_begin $report_dir/5_global_route.rpt
puts "Timing with global route parasitics\n"
timing_table {ss ff}
puts ""
report_wire_length -global_route -summary
sta::redirect_file_end

# ============================================================================
# Antennas
# ============================================================================

# ASAP7 has no antenna rules, so the check passes unless the LEF changes
if {[check_antennas -report_file $report_dir/5_route_antennas.rpt]} {
  repair_antennas -iterations 5
  if {[check_antennas -report_file $report_dir/5_route_antennas.rpt]} {
    error "antenna violations remain after repair"
  }
}

# ============================================================================
# Fill
# ============================================================================

# Decap cells have M1 shapes inside, so the rows are filled before the
# detailed router runs rather than after it. A gap beside an SLVT cell needs
# SLVT fill.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
connect_supplies

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  error "$violations routing violations remain"
}

if {[check_antennas -report_file $report_dir/5_route_antennas.rpt]} {
  error "antenna violations after detailed route"
}

# ============================================================================
# Checks
# ============================================================================

connect_supplies
check_placement -verbose
require_legal_macros
require_supplies

save_stage 5_route.odb

sta::redirect_file_begin $report_dir/5_route.rpt
puts "Detailed route violations: $violations\n"
report_wire_length -detailed_route -summary
puts ""
cell_summary
sta::redirect_file_end

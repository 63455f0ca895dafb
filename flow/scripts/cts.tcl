# ============================================================================
# cts.tcl
# Clock tree and post-tree repair of kortrijk_spn
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

open_stage 3_place.odb both
set_parasitics
read_sdc $flow_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. The SRAM clock pins are taken off their gated
# nets here and hung on a leaf of the same branch once it is built.
set sram_clocks {}
set sram_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
    lappend sram_bottom [[$inst getBBox] yMin]
  }
}

# ============================================================================
# Tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while M5 has 19
set_wire_rc -clock -layer M5

# The builder ends its H-tree at this fanout. At its default of 15 the last
# level spreads over 50 um and costs up to 130 ps.
set_max_fanout 8 [current_design]

# Buffers are kept off the SRAMs by default, which pulls most of the H-tree
# into channel B, so that is switched off. The long-wire repair inside the
# builder takes any buffer, so SLVT is kept out until the tree stands.
set clock_buffer BUFx12_ASAP7_75t_SL
set_dont_use [get_lib_cells */*_SL]
unset_dont_use [get_lib_cells */$clock_buffer]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
unset_dont_use [get_lib_cells */*_SL]
set_dont_use $dont_use_cells

set_propagated_clock [all_clocks]

# ============================================================================
# Clock gates beside their branch roots
# ============================================================================

# Placement leaves each gate near its enable logic, and the gate then drives
# the long wire to the root of its branch (65 ps at SS for the guidance
# branch). Beside the root it drives one buffer input, and the trunk's
# BUFx12 drives the long wire instead.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set roots {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1 || ![is_buffer [lindex $roots 0]]} {
    continue
  }
  set root_box [[lindex $roots 0] getBBox]
  $inst setLocation [expr {[$root_box xMin] - [[$inst getMaster] getWidth]}] [$root_box yMin]
  puts [format "%-24s beside %s" [$inst getName] [[lindex $roots 0] getName]]
}
detailed_placement

# ============================================================================
# Trunk, detours and SRAM pins
# ============================================================================

set clock_cells 0
set branches [rebuild_trunk 0.66]

# Leaves are sized by load and distance. A register clock pin is 0.46 fF at
# SS, and 40 of them spread over 30 um come to about 42 fF with their wire.
# Only the LVT BUFx12f drives that within the 60 ps target of the sizing
# below (50 ps, where a BUFx8 gives 71 ps). The builder's leaves hold 8 to 12
# registers, each on an SLVT BUFx12, and took 40% of the clock power inside
# their buffers.
set leaf_sinks    40
set leaf_diameter 30.0
puts "Leaf merge: [merge_leaves $branches $leaf_sinks $leaf_diameter] leaves removed"

# The builder's dummy loads even out the capacitance of its H-tree branches.
# The tree is balanced below on the sink arrivals, so they only add load.
set dummies 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
puts "Dummy loads removed: $dummies"

set rehung 0
foreach head $branches {
  incr rehung [rehang_distant_leaves $head 60.0]
}
puts "Distant leaves hung on a nearer tap: $rehung"
detailed_placement
estimate_parasitics -placement

# Chains below the SRAM row reach channel A and the leaves that the H-tree
# hung off distant taps
set band_y [expr {[tcl::mathfunc::min {*}$sram_bottom] / double([$block getDefUnits]) - $macro_halo - 1.0}]
set detours {}
foreach head $branches {
  lappend detours {*}[reroute_late_leaves $head 15 50 $band_y]
}

attach_srams $sram_clocks

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Sizing
# ============================================================================

# The leaf buffers are sized down to their load. An SLVT BUFx12 takes about
# 8 uW at TT from the clock alone, an LVT BUFx6f a third of it. The target
# keeps the register clock pins well inside sign-off's 60 ps at TT. The
# levels above the leaves set the insertion delay, and the LVT BUFx12f is
# faster there than the SLVT BUFx12 for two thirds of its power.
set leaf_cells {
  BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
}
set branch_cells {
  BUFx12f_ASAP7_75t_L
  BUFx12_ASAP7_75t_SL
}
set slew_target 60.0
set sizes [size_tree $branches $leaf_cells $branch_cells $slew_target]
puts "Tree cells after sizing: $sizes"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================

# Padding is a single LVT BUFx2, which adds about 22 ps at SS for a tenth of
# the power of a BUFx12
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step   22.0

# Input registers are clocked early, because the stream budget counts from
# the mean register clock and the neighbour's data may change right after it.
# Sign-off holds every port register within 5% of the period of the mean.
# The grade's settings give the lead.
set input_leaves [input_register_leaves]
puts "Input register leaves: [llength $input_leaves]"

foreach {first typical} $detours {
  balance [list $first] $typical $delay_step
}
detailed_placement

# Branches up to the slowest one, then every leaf up to the same arrival
set input_branches {}
set other_branches {}
foreach head $branches {
  set holds_inputs 0
  foreach leaf [leaves_below [output_net $head]] {
    if {$leaf in $input_leaves} {
      set holds_inputs 1
    }
  }
  lappend [expr {$holds_inputs ? "input_branches" : "other_branches"}] $head
}
# Branches with input registers stay a step further ahead, so that their
# input leaves can be set on the lead below
set target [slowest $other_branches]
for {set round 0} {$round < 2} {incr round} {
  set added [balance $other_branches $target $delay_step]
  incr added [balance $input_branches [expr {$target - $input_lead - $delay_step}] $delay_step]
  puts [format "Branch balance %d: target %.1f ps, %d delay buffers" $round $target $added]
  detailed_placement
}

set leaves {}
foreach head $branches {
  foreach leaf [leaves_below [output_net $head]] {
    if {$leaf ni $input_leaves} {
      lappend leaves $leaf
    }
  }
}
for {set round 0} {$round < 2} {incr round} {
  set added [balance $leaves $target $delay_step]
  puts [format "Leaf balance %d: target %.1f ps, %d delay buffers" $round $target $added]
  detailed_placement
}

# The input leaves come last, set on the lead before the mean register clock.
# Whole delay buffers left them up to 22 ps apart in run R6, which put the
# earliest input registers 52 ps before the mean.
set mean_clock [register_mean [sink_arrivals]]
puts [format "Input leaves on %.1f ps, %.1f ps before the mean register clock" \
  [expr {$mean_clock - $input_lead}] $input_lead]
tune_input_leaves $input_leaves [expr {$mean_clock - $input_lead}] $delay_step
set arrivals [sink_arrivals]
lassign [port_register_lead $arrivals] lead reference inputs
set mean_clock [register_mean $arrivals]
set earliest [tcl::mathfunc::min {*}$inputs]
puts [format "Input registers %.1f to %.1f ps, mean register clock %.1f ps,\
  %.1f ps before the other port registers at %.1f ps" \
  $earliest [tcl::mathfunc::max {*}$inputs] $mean_clock $lead $reference]

# Extraction put the earliest input register of run R6 about 13 ps further
# from the mean register clock than the estimate, and sign-off allows 5% of
# the period (50 ps at 1.0 GHz)
set input_spread_limit [expr {0.05 * [get_property [get_clocks clk] period] - 14.0}]
if {$mean_clock - $earliest > $input_spread_limit} {
  error [format "input register %.1f ps before the mean register clock, over %.1f ps" \
    [expr {$mean_clock - $earliest}] $input_spread_limit]
}
estimate_parasitics -placement

puts "\nClock tree before repair at SS\n"
clock_summary ss
puts ""
branch_summary $branches

# ============================================================================
# Scan chains in leaf order
# ============================================================================

source [file join [file dirname [info script]] scan_restitch.tcl]

# ============================================================================
# Constraints on the built tree
# ============================================================================

set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

puts "\nTiming before repair\n"
timing_table {ss ff}

# ============================================================================
# Repair at both corners
# ============================================================================

# The margin is the hold slack that the block keeps for the chip. A scan
# link inside one leaf has about 12 ps at FF without any buffer (clock to QN
# 27 ps, hold 5 ps, uncertainty 10 ps). The platform bars the HB delay cells
# with its *xp* pattern, and they are freed for hold repair alone, since one
# of them replaces a chain of BUFx2.
set hold_margin 11

repair_timing -setup
repair_reset_hold $hold_margin
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros

connect_supplies
require_supplies

estimate_parasitics -placement
require_constrained

save_stage 4_cts.odb

# ============================================================================
# Reports
# ============================================================================

set report_dir $flow_build/reports
file mkdir $report_dir

sta::redirect_file_begin $report_dir/4_cts.rpt
puts "Clock tree at SS\n"
clock_summary ss
puts [format "\nSlowest clock pin transition %.1f ps" [clock_sink_slew]]
puts "\nTiming\n"
timing_table {ss ff}
puts ""
cell_summary
puts ""
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

# ============================================================================
# abutted_timing.tcl
# Two abutted kortrijk_spn instances timed flat or by views
# ============================================================================

# The top clock is ideal up to the clk pin of each instance, with no wire and
# no offset between the two, and each instance keeps its own propagated tree.
# Flat, the tree is in the netlist and the SPEF of each instance. With views,
# it is in the arcs of the Liberty views, and the top clock is propagated with
# no wire to the clk pins, because OpenSTA takes an ideal clock at a macro as
# the clock at its registers.
#
# The outer ports take the 350 ps budgets, and rst_n the grade's, from the
# mean register clock arrival, which the flat run measures and the view run
# reads back. The paths are grouped by port class: the boundary from
# u_west/out_* to u_east/in_*, the outer stream ports, rst_n, scan_en and the
# scan chain ends of both instances. The view run also fails when the worst
# setup or hold slack of a class is more than 10 ps away from the flat run's.

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] grade.tcl]

set views_dir    [file normalize $::env(VIEWS_DIR)]
set stage        $::env(VIEWS_STAGE)
set corner       $::env(CHECK_CORNER)
set side         $::env(CHECK_SIDE)
set tolerance    10.0
set reset_budget [grade_figure abutted_timing RESET_BUDGET_PS]

# The early view serves the early analysis and the late view the late one
foreach analysis {early late} {
  set variable CHECK_LIBERTY_[string toupper $analysis]
  dict set liberty $analysis [expr {[info exists ::env($variable)] ? $::env($variable)
                                    : "$views_dir/${design_name}_${corner}_$analysis.lib"}]
}
set result_file $views_dir/checks/abutted_$corner.flat
file mkdir $views_dir/checks

# ============================================================================
# Design
# ============================================================================

suppress_msg 1212 1140
foreach file [liberty_files [string toupper $corner]] {
  read_liberty $file
}

if {$side eq "flat"} {
  read_verilog $views_dir/$design_name.v
} else {
  read_liberty -min [dict get $liberty early]
  read_liberty -max [dict get $liberty late]
}
read_verilog [file join [file dirname [info script]] kortrijk_pair.v]
link_design kortrijk_pair

# ============================================================================
# Parasitics
# ============================================================================

# OpenSTA keeps the SPEF of one instance apart from the other's at the pins
# where they meet, so the east input wire would not load the west output
# buffer. A top-level SPEF joins the pins of every top net with a 1 mOhm
# resistor, as the touching pins do. It is read first, because a top-level
# net read later clears the instance parts already on it.
proc write_joints {file} {
  set channel [open $file w]
  foreach {keyword value} {SPEF "IEEE 1481-1998" DESIGN kortrijk_pair DATE "" VENDOR ""
                           PROGRAM abutted_timing VERSION "" DESIGN_FLOW ""} {
    puts $channel "*$keyword \"$value\""
  }
  puts $channel "*DIVIDER /\n*DELIMITER :"
  puts $channel "*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach net [get_nets *] {
    set nodes {}
    foreach port [get_ports -quiet -of_objects $net] {
      lappend nodes [get_full_name $port]
    }
    foreach pin [get_pins -of_objects $net] {
      lappend nodes [string map {/ :} [get_full_name $pin]]
    }
    puts $channel "*D_NET [get_full_name $net] 0\n*RES"
    set index 0
    foreach node [lrange $nodes 1 end] {
      puts $channel "[incr index] [lindex $nodes 0] $node 0.001"
    }
    puts $channel "*END\n"
  }
  close $channel
}

if {$side eq "flat"} {
  set joints $views_dir/checks/abutted_joints.spef
  write_joints $joints
  read_spef $joints
  foreach instance {u_west u_east} {
    read_spef -path $instance $views_dir/${design_name}_$corner.spef
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Clock, uncertainty, derates and loads of the block
set ::clock_tree_built 0
read_sdc $project_home/flow/constraints/views.sdc
if {$side eq "model" || $stage ne "3_place"} {
  set_propagated_clock [get_clocks clk]
}
set period [grade_period abutted_timing]

# views.sdc leaves the driving cells out, which only the views need. The
# pair's outer inputs are driven by the block constraints' port driver, as the
# block was built for (an ideal input ramp would read a scan_en hold path 14 ps
# earlier than any driver can make it). The clock stays ideal up to the clk
# pins.
set_driving_cell -lib_cell $::port_driver -pin Y [get_ports {in_* rst_n scan_en scan_in*}]

if {$side eq "flat"} {
  set latency [mean_clock_arrival clk]
} else {
  if {![file readable $result_file]} {
    error "abutted_timing: no flat figures in $result_file, run the flat side first"
  }
  set channel [open $result_file]
  lassign [read $channel] latency flat_figures
  close $channel
}

# Outer port budgets from the mean register arrival
set budget       350
set data_inputs  [get_ports {in_* scan_en scan_in*}]
set outputs      [get_ports {out_* scan_out*}]

set_input_delay  [expr {$latency + $budget}]       -max -clock clk $data_inputs
set_input_delay  [expr {$latency + $reset_budget}] -max -clock clk [get_ports rst_n]
set_input_delay  $latency                          -min -clock clk [get_ports {in_* rst_n scan_en scan_in*}]
set_output_delay [expr {$budget - $latency}]       -max -clock clk $outputs
set_output_delay [expr {-$latency}]                -min -clock clk $outputs

# ============================================================================
# Slack
# ============================================================================

# Worst slack and its endpoint among the paths that args select
proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "abutted_timing: no $side path [string trim $args]"
  }
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# class       paths
set classes [list \
  boundary     [list -through [get_pins u_west/out_*]] \
  "stream in"  [list -from [get_ports in_*]] \
  "stream out" [list -to [get_ports out_*]] \
  rst_n        [list -from [get_ports rst_n]] \
  scan_en      [list -from [get_ports scan_en]] \
  scan_in      [list -from [get_ports scan_in*]] \
  scan_out     [list -to [get_ports scan_out*]] \
  overall      {}]

set figures {}
dict for {class selection} $classes {
  foreach side_name {max min} {
    dict set figures $class $side_name [worst_path $side_name {*}$selection]
  }
}

# Only the flat run times the paths inside the instances, so the overall row
# is judged for negative slack alone
if {$side eq "model"} {
  foreach class [dict keys $classes] {
    if {$class ne "overall" && ![dict exists $flat_figures $class]} {
      error "abutted_timing: $result_file holds no $class figures, run the flat side again"
    }
  }
}

puts [format "\n%s, %s, mean register clock arrival %.1f ps" $corner \
  [expr {$side eq "flat" ? "flat netlists" : "Liberty views"}] $latency]
puts [format "clk at %.0f ps, outer port budgets %.0f ps, rst_n %.0f ps\n" $period $budget $reset_budget]
if {$side eq "flat"} {
  puts [format "%-11s %9s %9s  %s" Class Setup Hold "Worst setup and hold endpoints"]
} else {
  puts [format "%-11s %9s %9s %9s %9s %9s %9s  %s" Class Setup Flat Difference Hold Flat Difference \
    "Worst setup and hold endpoints"]
}

set negative {}
set misses   {}
dict for {class values} $figures {
  lassign [dict get $values max] setup setup_end
  lassign [dict get $values min] hold hold_end
  if {$setup < 0 || $hold < 0} {
    lappend negative $class
  }
  if {$side eq "flat"} {
    puts [format "%-11s %9.1f %9.1f  %s  %s" $class $setup $hold $setup_end $hold_end]
    continue
  }
  if {$class eq "overall"} {
    puts [format "%-11s %9.1f %9s %9s %9.1f %9s %9s  %s  %s" $class $setup - - $hold - - $setup_end $hold_end]
    continue
  }
  set flat_setup [lindex [dict get $flat_figures $class max] 0]
  set flat_hold  [lindex [dict get $flat_figures $class min] 0]
  set setup_difference [expr {$setup - $flat_setup}]
  set hold_difference  [expr {$hold - $flat_hold}]
  set verdict ""
  if {abs($setup_difference) > $tolerance || abs($hold_difference) > $tolerance} {
    lappend misses $class
    set verdict "MISS  "
  }
  puts [format "%-11s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s%s  %s" $class \
    $setup $flat_setup $setup_difference $hold $flat_hold $hold_difference $verdict $setup_end $hold_end]
}

if {$side eq "flat"} {
  set channel [open $result_file w]
  puts $channel [list $latency $figures]
  close $channel
}

puts ""
if {[llength $negative]} {
  puts "abutted_timing: negative slack at $corner ([join $negative {, }])"
}
if {[llength $misses]} {
  puts "abutted_timing: with views, [join $misses {, }] differ from flat by more than $tolerance ps at $corner"
}
if {[llength $negative] || [llength $misses]} {
  exit 1
}
puts "abutted_timing: no negative slack at $corner[expr {$side eq "model" ? ", every class within $tolerance ps of flat" : ""}]"

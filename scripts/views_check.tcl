# ============================================================================
# views_check.tcl
# Liberty views of kortrijk_spn against the timed macro
# ============================================================================

# The macro is timed twice at one corner, each time in a session of its own:
# flat, as its netlist with its SPEF, and as a shell around its early and
# late Liberty views. Both read views.sdc, derates included, and then give
# every stream port a zero delay from the clk pin and the clock no
# uncertainty. The slack at a port then equals the figure in the views: setup
# is the period less the setup slack at an input, hold is the negated hold
# slack, and the late and early clock-to-output are the period less the setup
# slack and the hold slack at an output. A difference between the two
# sessions is an error of the views.
#
# The figures are judged with the flow's derates, as the chip times the
# views. The derates reach the delay arcs of the views, while the setup and
# hold arcs already hold the on-chip variation of the paths behind them.

source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set stage     $::env(VIEWS_STAGE)
set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set tolerance 10.0

# The early view serves the early analysis and the late view the late one
foreach analysis {early late} {
  set variable CHECK_LIBERTY_[string toupper $analysis]
  dict set liberty $analysis [expr {[info exists ::env($variable)] ? $::env($variable)
                                    : "$views_dir/${design_name}_${corner}_$analysis.lib"}]
}
set figure_file $views_dir/checks/views_$corner.flat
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
  link_design $design_name
  read_spef $views_dir/${design_name}_$corner.spef
} else {
  read_liberty -min [dict get $liberty early]
  read_liberty -max [dict get $liberty late]
  read_verilog [file join [file dirname [info script]] kortrijk_shell.v]
  link_design kortrijk_shell
}

# The port delays count from the clk pin here, because the view has no
# registers whose mean arrival could serve as the reference
set ::clock_tree_built 0
read_sdc $project_home/flow/constraints/views.sdc

# The shell's clock is propagated, with no wire to the view's clk pin.
# OpenSTA takes an ideal clock at a macro as the clock at its registers and
# takes the view's clock tree delay off every arc.
if {$side eq "model" || $stage ne "3_place"} {
  set_propagated_clock [get_clocks clk]
}

set_clock_uncertainty 0 [get_clocks clk]
set_input_delay  0 -clock clk [get_ports in_*]
set_output_delay 0 -clock clk [get_ports out_*]
set period [get_property [get_clocks clk] period]

# ============================================================================
# Figures
# ============================================================================

# {port {setup hold}} for inputs and {port {late early}} for outputs, in ps
proc port_figures {} {
  global period
  set figures {}
  foreach port [get_ports in_*] {
    dict set figures [get_full_name $port] [list \
      [expr {$period - [get_property $port slack_max]}] \
      [expr {-[get_property $port slack_min]}]]
  }
  foreach port [get_ports out_*] {
    dict set figures [get_full_name $port] [list \
      [expr {$period - [get_property $port slack_max]}] \
      [get_property $port slack_min]]
  }
  return $figures
}

set figures [port_figures]

if {$side eq "flat"} {
  set channel [open $figure_file w]
  puts $channel $figures
  close $channel
  puts "views_check: flat figures of $corner in $figure_file"
  exit 0
}

# ============================================================================
# Comparison
# ============================================================================

set channel [open $figure_file]
set flat_figures [read $channel]
close $channel

# Worst figure of each kind on both sides, and the largest difference
proc compare {flat view} {
  set result {}
  foreach kind {setup hold late early} {
    dict set result $kind [list 0 {} 0.0 0.0 0.0]
  }
  dict for {port values} $flat {
    if {![dict exists $view $port]} {
      error "$port is missing from the view"
    }
    set kind_pair [expr {[string match in_* $port] ? {setup hold} : {late early}}]
    foreach kind $kind_pair flat_value $values view_value [dict get $view $port] {
      lassign [dict get $result $kind] count worst_port largest flat_worst view_worst
      set difference [expr {$view_value - $flat_value}]
      set sign [expr {$kind eq "early" ? -1 : 1}]
      if {$count == 0 || $sign * $flat_value > $sign * $flat_worst} {
        set flat_worst $flat_value
      }
      if {$count == 0 || $sign * $view_value > $sign * $view_worst} {
        set view_worst $view_value
      }
      if {$count == 0 || abs($difference) > abs($largest)} {
        set largest $difference
        set worst_port $port
      }
      dict set result $kind [list [incr count] $worst_port $largest $flat_worst $view_worst]
    }
  }
  return $result
}

set names {setup "Setup" hold "Hold" late "Clock to output, late" early "Clock to output, early"}

puts "Views [dict get $liberty early] (early)\n      [dict get $liberty late] (late)"
puts "Figures in ps with the flow's derates, worst over the ports, and the largest difference\n"
puts [format "%-24s %6s %10s %10s %10s  %s" Figure Ports Macro View Difference Port]
set misses 0
dict for {kind values} [compare $flat_figures $figures] {
  lassign $values count port largest flat_worst view_worst
  puts [format "%-24s %6d %10.1f %10.1f %10.1f  %s" [dict get $names $kind] $count \
    $flat_worst $view_worst $largest $port]
  if {abs($largest) > $tolerance} {
    incr misses
  }
}

puts ""
if {$misses} {
  puts "views_check: a figure of the $corner views differs from the macro by more than $tolerance ps"
  exit 1
}
puts "views_check: $corner views within $tolerance ps of the macro"

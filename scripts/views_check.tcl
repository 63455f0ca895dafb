# ============================================================================
# views_check.tcl
# Liberty views of kortrijk_spn against the timed macro
# ============================================================================

# The macro is timed twice at one corner, each time in a session of its own:
# flat, as its netlist with its SPEF, and as a shell around its early and
# late Liberty views. Both read views.sdc, derates included, and then give
# every port a zero delay from the clk pin and the clock no uncertainty. The
# slack at a port then equals the figure in the views: setup is the period
# less the setup slack at an input, hold is the negated hold slack, and the
# late and early clock-to-output are the period less the setup slack and the
# hold slack at an output. A difference between the two sessions is an error
# of the views.
#
# The figures are judged with the flow's derates, as the chip times the
# views. The derates reach the delay arcs of the views, while the setup and
# hold arcs already hold the on-chip variation of the paths behind them.
#
# Each figure is taken under several port conditions, so that every table of
# the views is read at more than its first index. The flat session sets the
# conditions, derives the abutted pair's slews and loads from the macro, and
# writes the commands of every condition into the figure file. The model
# session runs exactly those commands.

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] grade.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set stage     $::env(VIEWS_STAGE)
set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set tolerance 10.0

if {$side ni {flat model}} {
  error "views_check: CHECK_SIDE must be flat or model, not '$side'"
}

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

# The flat side reads its SPEF with each port condition, further down
if {$side eq "flat"} {
  read_verilog $views_dir/$design_name.v
  link_design $design_name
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

set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]

set_clock_uncertainty 0 [get_clocks clk]
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk $outputs
set period [grade_period views_check]

# ============================================================================
# Procedures
# ============================================================================

proc port_class {name} {
  switch -glob -- $name {
    scan_en>* { return "scan_en to scan_out" }
    in_*      { return "stream in" }
    out_*     { return "stream out" }
    rst_n     { return rst_n }
    scan_en   { return scan_en }
    scan_in*  { return scan_in }
    scan_out* { return scan_out }
  }
  error "views_check: port $name is in no port class"
}

proc port_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "views_check: no $property at [get_full_name $port] ($value)"
  }
  return $value
}

# Arrival in ps of the path of side (max or min) from scan_en to an output
# that ends with edge, named by -rise_to or -fall_to alone (with -to beside
# it, OpenSTA takes the worst path of either edge)
proc combinational_arrival {output edge side} {
  global period
  set path [lindex [find_timing_paths -from [get_ports scan_en] -${edge}_to $output \
                      -path_delay $side] 0]
  if {$path eq "" || [$path end_transition] ne [dict get {rise ^ fall v} $edge]} {
    error "views_check: no $side $edge path from scan_en to [get_full_name $output]"
  }
  set slack [get_property $path slack]
  return [expr {$side eq "max" ? $period - $slack : $slack}]
}

# {port {setup hold}} for inputs and {port {late early}} for outputs, in ps.
# The combinational arcs from scan_en to the scan outputs lie under the
# clock-to-output figures of those outputs, so each edge of each arc is a
# figure of its own, {scan_en>output/edge {late early}}.
proc port_figures {} {
  global period data_inputs outputs
  set figures {}
  foreach port [get_ports scan_out*] {
    foreach edge {rise fall} {
      dict set figures "scan_en>[get_full_name $port]/$edge" [list \
        [combinational_arrival $port $edge max] [combinational_arrival $port $edge min]]
    }
  }
  foreach port $data_inputs {
    dict set figures [get_full_name $port] [list \
      [expr {$period - [port_value $port slack_max]}] \
      [expr {-[port_value $port slack_min]}]]
  }
  foreach port $outputs {
    dict set figures [get_full_name $port] [list \
      [expr {$period - [port_value $port slack_max]}] \
      [port_value $port slack_min]]
  }
  return $figures
}

proc port_list {names} {
  return "\[get_ports {$names}\]"
}

# OpenSTA reduces the SPEF of a net with the port loads of the first timing
# update and keeps that reduction when set_load changes later. The flat side
# therefore reads the SPEF again whenever the port conditions change.
proc apply_condition {commands} {
  global side views_dir design_name corner
  foreach command $commands {
    eval $command
  }
  if {$side eq "flat"} {
    read_spef $views_dir/${design_name}_$corner.spef
  }
}

# ============================================================================
# Conditions
# ============================================================================

# Each condition is a name, a description and its commands, which the flat
# side writes into the figure file for the model side. A driving cell stays
# on its port once set, so the integration condition comes last.
if {$side eq "flat"} {
  set input_names  [lmap port $data_inputs {get_full_name $port}]
  set output_names [lmap port $outputs {get_full_name $port}]
  set stream_names [lmap port [get_ports {in_* out_* rst_n}] {get_full_name $port}]
  set scan_names   [lmap port [get_ports {scan_en scan_in* scan_out*}] {get_full_name $port}]

  set conditions [list \
    [list ideal "no input slew, no output load" [list \
      "set_input_transition 0 [port_list [concat clk $input_names]]" \
      "set_load 0 [port_list [concat $input_names $output_names]]"]] \
    [list pair "" {}] \
    [list slow "300 ps slew on every input and clk, 80 fF on every output" [list \
      "set_input_transition 300 [port_list [concat clk $input_names]]" \
      "set_load 80 [port_list $output_names]"]] \
    [list integration "BUFx2_ASAP7_75t_L on clk and every input, 5 fF on stream ports and rst_n, 10 fF on scan ports" [list \
      "set_input_transition 0 [port_list [concat clk $input_names]]" \
      "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [port_list [concat clk $input_names]]" \
      "set_load 5 [port_list $stream_names]" \
      "set_load 10 [port_list $scan_names]"]]]
} else {
  if {![file readable $figure_file]} {
    error "views_check: no flat figures in $figure_file, run the flat side first"
  }
  set channel [open $figure_file]
  set flat_result [read $channel]
  close $channel
  foreach key {corner conditions figures} {
    if {![dict exists $flat_result $key]} {
      error "views_check: $figure_file holds no $key, run the flat side again"
    }
  }
  if {[dict get $flat_result corner] ne $corner} {
    error "views_check: $figure_file holds the figures of [dict get $flat_result corner], not $corner"
  }
  set conditions [dict get $flat_result conditions]
}

# ============================================================================
# Figures
# ============================================================================

set figures {}
set applied {}
foreach condition $conditions {
  lassign $condition name description commands

  # Abutted pair: the west out_x drives the east in_x, and a chain may be
  # continued from scan_out[i] into the neighbour's scan_in[i]. Every output
  # therefore takes the capacitance of its partner input net, and every input
  # the slew of its partner output under that load. rst_n and scan_en have no
  # partner and take the slowest output slew. The clock stays ideal up to the
  # clk pin, as in the pair. The ideal condition has left the inputs unloaded.
  if {$side eq "flat" && $name eq "pair"} {
    set scene [sta::cmd_scene]
    set loads {}
    set commands [list "set_input_transition 0 [port_list clk]"]
    foreach port $outputs {
      set output  [get_full_name $port]
      set partner [regsub {^(scan_)?out} $output {\1in}]
      set net     [get_nets -quiet $partner]
      if {[llength [get_ports -quiet $partner]] != 1 || [llength $net] != 1} {
        error "views_check: no partner input $partner of $output"
      }
      foreach side_name {max min} {
        set load [sta::capacitance_sta_ui [$net capacitance $scene $side_name]]
        lappend loads $load
        lappend commands [format "set_load -%s %.4f %s" $side_name $load [port_list $output]]
      }
    }
    apply_condition $commands

    set slews {}
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach side_name {max min} {
          set slew [port_value $port slew_${side_name}_$edge]
          dict set slews [get_full_name $port] $edge $side_name $slew
          if {![dict exists $slews slowest $edge $side_name] ||
              $slew > [dict get $slews slowest $edge $side_name]} {
            dict set slews slowest $edge $side_name $slew
          }
        }
      }
    }
    foreach input $input_names {
      set partner [expr {$input in {rst_n scan_en} ? "slowest" : [regsub {^(scan_)?in} $input {\1out}]}]
      if {![dict exists $slews $partner]} {
        error "views_check: no partner output $partner of $input"
      }
      foreach edge {rise fall} {
        foreach side_name {max min} {
          lappend commands [format "set_input_transition -%s -%s %.4f %s" \
            $edge $side_name [dict get $slews $partner $edge $side_name] [port_list $input]]
        }
      }
    }

    set slew_values {}
    dict for {port edges} $slews {
      dict for {edge sides} $edges {
        lappend slew_values {*}[dict values $sides]
      }
    }
    set description [format \
      "partner output slews of %.1f to %.1f ps, partner input loads of %.2f to %.2f fF, ideal clk" \
      [tcl::mathfunc::min {*}$slew_values] [tcl::mathfunc::max {*}$slew_values] \
      [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
  }

  apply_condition $commands
  lappend applied [list $name $description $commands]
  dict set figures $name [port_figures]
}

if {$side eq "flat"} {
  set channel [open $figure_file w]
  puts $channel [list corner $corner conditions $applied figures $figures]
  close $channel
  foreach condition $applied {
    puts [format "views_check: %-12s %s" [lindex $condition 0] [lindex $condition 1]]
  }
  puts "views_check: flat figures of $corner in $figure_file"
  exit 0
}

# ============================================================================
# Comparison
# ============================================================================

# Worst figure of each class and kind on both sides, and the largest
# difference, as {class kind} {count port difference flat view}
proc compare {flat view} {
  set result {}
  foreach name [lsort [dict keys $view]] {
    if {![dict exists $flat $name]} {
      error "views_check: $name of the view is missing from the macro"
    }
  }
  dict for {name values} $flat {
    if {![dict exists $view $name]} {
      error "views_check: $name of the macro is missing from the view"
    }
    set class [port_class $name]
    set kinds [expr {$class in {"stream out" scan_out "scan_en to scan_out"} ? {late early}
                     : {setup hold}}]
    foreach kind $kinds flat_value $values view_value [dict get $view $name] {
      set key [list $class $kind]
      if {![dict exists $result $key]} {
        dict set result $key [list 0 {} 0.0 $flat_value $view_value]
      }
      lassign [dict get $result $key] count worst_port largest flat_worst view_worst
      set difference [expr {$view_value - $flat_value}]
      set sign [expr {$kind eq "early" ? -1 : 1}]
      set flat_worst [expr {$sign * $flat_value > $sign * $flat_worst ? $flat_value : $flat_worst}]
      set view_worst [expr {$sign * $view_value > $sign * $view_worst ? $view_value : $view_worst}]
      if {$count == 0 || abs($difference) > abs($largest)} {
        set largest $difference
        set worst_port $name
      }
      dict set result $key [list [incr count] $worst_port $largest $flat_worst $view_worst]
    }
  }
  return $result
}

set order {
  {stream in} setup {stream in} hold rst_n setup rst_n hold scan_en setup scan_en hold
  scan_in setup scan_in hold {stream out} late {stream out} early scan_out late scan_out early
  {scan_en to scan_out} late {scan_en to scan_out} early
}

puts "Views [dict get $liberty early] (early)\n      [dict get $liberty late] (late)"
puts [format "Clock clk at %.0f ps" $period]
puts "Figures in ps with the flow's derates, worst over the ports of a class, and the largest"
puts "difference. With a driving cell, the figures count from the driver's input.\n"

set flat_figures [dict get $flat_result figures]
set misses {}
foreach condition $conditions {
  lassign $condition name description
  if {![dict exists $flat_figures $name]} {
    error "views_check: no flat figures of the $name condition"
  }
  set result [compare [dict get $flat_figures $name] [dict get $figures $name]]
  if {[dict size $result] != [llength $order] / 2} {
    error "views_check: the $name condition covers [dict size $result] of [expr {[llength $order] / 2}] classes"
  }
  puts "Condition $name: $description"
  puts [format "%-19s %-6s %6s %9s %9s %11s  %s" Class Figure Ports Macro View Difference Port]
  foreach {class kind} $order {
    lassign [dict get $result [list $class $kind]] count port largest flat_worst view_worst
    set verdict ""
    if {abs($largest) > $tolerance} {
      set verdict "  MISS"
      lappend misses "$name $class $kind"
    }
    puts [format "%-19s %-6s %6d %9.1f %9.1f %11.1f  %s%s" $class $kind $count \
      $flat_worst $view_worst $largest $port $verdict]
  }
  puts ""
}

if {[llength $misses]} {
  puts "views_check: [llength $misses] figures of the $corner views differ from the macro by more than $tolerance ps"
  exit 1
}
puts "views_check: $corner views within $tolerance ps of the macro under [llength $conditions] conditions"

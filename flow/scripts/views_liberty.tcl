# ============================================================================
# views_liberty.tcl
# Early or late Liberty timing view of kortrijk_spn at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set stage     $::env(VIEWS_STAGE)
set corner    $::env(VIEWS_CORNER)
set analysis  $::env(VIEWS_ANALYSIS)
set view      ${design_name}_${corner}_$analysis
set late_view $views_dir/${design_name}_${corner}_late.lib
set work_dir  $views_dir/work_$view

if {$analysis ni {early late}} {
  error "views_liberty: VIEWS_ANALYSIS must be early or late, not '$analysis'"
}

# Index points of every table, in ps and fF. The transitions run from an
# ideal ramp through the fastest abutted output (about 6 ps at FF) to the
# kit's 320 ps slew limit. The loads add an empty pin below the 1.44 fF at
# which write_timing_model starts, because an abutted partner pin loads an
# output with 0.5 to 4 fF.
set transition_points {0 5 10 20 40 80 160 320}
set load_points       {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# ============================================================================
# Procedures
# ============================================================================

proc read_text {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Cell libraries of one corner, with every pin capacitance range cut down to
# its minimum in copies under folder
proc early_libraries {corner_name folder} {
  set files {}
  set total 0
  foreach file [liberty_files $corner_name] {
    set text [read_text $file]
    set ranges [regsub -all {(\m(?:rise|fall)_capacitance_range\s*\(\s*)([-+.0-9eE]+)(\s*,\s*)[-+.0-9eE]+} \
                  $text {\1\2\3\2} text]
    incr total $ranges
    if {$ranges == 0} {
      lappend files $file
      continue
    }
    set copy $folder/[file tail [regsub {\.gz$} $file {}]]
    write_text $copy $text
    lappend files $copy
  }
  if {$total == 0} {
    error "views_liberty: no pin capacitance range in the $corner_name libraries"
  }
  return $files
}

# Pin groups of a view written by write_timing_model, as a dict of pin name
# and group text
proc pin_groups {text} {
  set groups {}
  set name ""
  foreach line [split $text \n] {
    if {$name eq ""} {
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
        dict set groups $name $line
      }
    } else {
      dict append groups $name \n$line
      if {$line eq "    \}"} {
        set name ""
      }
    }
  }
  return $groups
}

proc replace_group {text old new} {
  set start [string first $old $text]
  if {$start < 0} {
    error "views_liberty: pin group not found"
  }
  return [string replace $text $start [expr {$start + [string length $old] - 1}] $new]
}

# Lines of a pin group ahead of its first timing group
proc pin_head {group} {
  set lines {}
  foreach line [split $group \n] {
    if {[string trim $line] eq "timing() \{"} {
      break
    }
    lappend lines $line
  }
  return [join $lines \n]
}

proc range {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values $index
  }
  return $values
}

proc number_list {values} {
  set items {}
  foreach value $values {
    lappend items [format %.5f $value]
  }
  return [join $items ", "]
}

# One table group, with rows over index_1 and columns over index_2 of its
# template
proc table_group {name template index_1 index_2 rows} {
  set pad "          "
  set text "        $name\($template\) \{\n"
  set lines {}
  foreach row $rows {
    if {[llength $row] != [llength $index_2]} {
      error "views_liberty: a row of $name has [llength $row] values for [llength $index_2] points"
    }
    lappend lines "\"[number_list $row]\""
  }
  if {[llength $lines] != [llength $index_1]} {
    error "views_liberty: $name has [llength $lines] rows for [llength $index_1] points"
  }
  append text "${pad}values([join $lines ", \\\n$pad       "]);\n"
  append text "        \}\n"
  return $text
}

# Slack of a port that must be a finite number
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "views_liberty: [get_full_name $port] has no $property ('$slack')"
  }
  return $slack
}

# Arrival in ps of the worst path of side (max or min) from one port to
# another, ending with edge (rise or fall), against a zero output delay. The
# endpoint is named by -rise_to or -fall_to alone: given -to as well, OpenSTA
# takes the worst path of either edge, and the rise table of scan_en to
# scan_out then held the slower fall delay (94.2 against 103.8 ps at TT and a
# 160 ps ramp, release 1.4 views).
proc path_arrival {from to edge side} {
  global period
  set path [lindex [find_timing_paths -from $from -${edge}_to $to -path_delay $side] 0]
  if {$path eq ""} {
    error "views_liberty: no $side path from [get_full_name $from] to [get_full_name $to]"
  }
  set end [$path end_transition]
  if {$end ne [dict get {rise ^ fall v} $edge]} {
    error "views_liberty: the $side $edge path from [get_full_name $from] to [get_full_name $to] ends with '$end'"
  }
  set slack [get_property $path slack]
  return [expr {$side eq "max" ? $period - $slack : $slack}]
}

# ============================================================================
# Design
# ============================================================================

# Only this corner is loaded. With several corners in one session the fast
# view gets the slow clock-to-output, which hides hold misses at the chip.
set_thread_count $thread_count
suppress_message STA 1212
suppress_message STA 1140

# write_timing_model builds every delay arc and port capacitance from the
# late analysis alone. The early view is therefore written from libraries
# whose pin capacitance is the minimum of its range, where the late analysis
# loads every net as the early one does.
file mkdir $work_dir
if {$analysis eq "early"} {
  set libraries [early_libraries [string toupper $corner] $work_dir]
} else {
  set libraries [liberty_files [string toupper $corner]]
}
foreach file $libraries {
  read_liberty $file
}
read_db $flow_build/$stage.odb
read_spef $views_dir/${design_name}_$corner.spef

# A timing run ahead of write_timing_model leaves parasitic reductions made
# with the port loads, and the view then counts those loads twice in every
# clock-to-output arc (14 ps on out_depth[5]). Measuring the mean register
# arrival for the budgets is such a run, so the constraints are read with the
# budgets on the clk pin, which the view leaves out anyway, and the tree is
# propagated here.
set ::clock_tree_built 0
read_sdc $project_home/flow/constraints/views.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [get_clocks clk]
}

# The constraints as this session read them are kept as a record only. They
# carry no port budgets, so they cannot time the netlist.
if {$analysis eq "late"} {
  set record $views_dir/logs/${design_name}_${corner}_views_session.sdc
  write_sdc $record
  write_text $record "# Record of the constraints that the $corner Liberty views were written with.\n# Not for timing: it has no port budgets. Time the netlist with ${design_name}_integration.sdc.\n[read_text $record]"
}

# write_timing_model leaves the session in a state in which a later
# set_input_transition reads slacks about 3 ps off those of a new session
# (in_depth[8] setup at SS). It therefore runs in a session of its own
# (VIEWS_STEP=model), and the measuring session only reads what it wrote.
set model_file $work_dir/$view.model.lib
if {[info exists ::env(VIEWS_STEP)] && $::env(VIEWS_STEP) eq "model"} {
  write_timing_model -library_name $view $model_file
  puts "Corner $corner, $analysis timing model written"
  exit
}
if {![file exists $model_file]} {
  error "views_liberty: no timing model $model_file, run VIEWS_STEP=model first"
}

# Mean register clock arrival at an ideal clk ramp, with the derates, as the
# integration SDC takes it
set register_arrival [mean_clock_arrival clk]
set model_text [read_text $model_file]
set model_pins [pin_groups $model_text]

# ============================================================================
# Measurement
# ============================================================================

# Every figure counts from the clk pin, with zero port delays and no clock
# uncertainty, so that a slack reads directly as an arc of the view
set period       [get_property [get_clocks clk] period]
set clock_port   [get_ports clk]
set data_inputs  [all_inputs -no_clocks]
set outputs      [all_outputs]
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk $outputs

# Progress lines for the log
set start_time [clock seconds]
proc phase {name} {
  global start_time
  puts [format "views_liberty: %s after %d s" $name [expr {[clock seconds] - $start_time}]]
}

# Setup and hold are measured with the flow's derates, so that they hold the
# on-chip variation of the paths behind each pin, which derates at the chip
# cannot reach. Paths to the outputs stay out, because the view gives them
# delay arcs. Each table row is one clk transition, each column one input
# transition.
array set constraints {}
if {$analysis eq "late"} {
  set_false_path -to $outputs
  foreach clock_transition $transition_points {
    set_input_transition $clock_transition $clock_port
    foreach data_transition $transition_points {
      set_input_transition $data_transition $data_inputs
      foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          lappend constraints($name,setup,$edge) \
            [expr {$period - [port_slack $port slack_max_$edge]}]
          lappend constraints($name,hold,$edge) \
            [expr {-[port_slack $port slack_min_$edge]}]
        }
      }
    }
  }
  unset_path_exceptions -to $outputs
  phase "setup and hold"
}

# Delay arcs are measured without derates, because the chip derates the
# view's arcs as cell delays. The late view takes the latest arrival and the
# slowest transition, the early view the earliest and the fastest. Each row
# is one transition at the related pin, each column one load.
unset_timing_derate
set side [expr {$analysis eq "late" ? "max" : "min"}]

# Combinational arcs (scan_en to scan_out) of the timing model
set combinational {}
dict for {pin group} $model_pins {
  if {[regexp {related_pin : "([^"]+)";\s*timing_sense : \w+;\s*timing_type : combinational;} $group -> from]} {
    dict set combinational $pin $from
  }
}

# OpenSTA keeps the reduced parasitics of a net once it is timed, so a later
# set_load on its port does not reach the delays. Each load therefore reads
# the parasitics again before it is timed. Clock to output is measured with
# the paths from the inputs set aside, a combinational arc from its input
# alone.
array set clock_outputs {}
array set combinational_arcs {}
set clock_insertion {}
set spef $views_dir/${design_name}_$corner.spef
set_input_transition 0 $data_inputs
foreach load $load_points load_index [range [llength $load_points]] {
  set_load $load $outputs
  read_spef $spef

  set_false_path -from $data_inputs
  foreach clock_transition $transition_points clock_index [range [llength $transition_points]] {
    set_input_transition $clock_transition $clock_port
    if {$load_index == 0} {
      dict set clock_insertion $clock_transition [mean_clock_arrival clk]
    }
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set slack [port_slack $port slack_${side}_$edge]
        set clock_outputs($name,delay,$edge,$clock_index,$load_index) \
          [expr {$side eq "max" ? $period - $slack : $slack}]
        set clock_outputs($name,transition,$edge,$clock_index,$load_index) \
          [get_property $port slew_${side}_$edge]
      }
    }
  }
  unset_path_exceptions -from $data_inputs

  set_input_transition 0 $clock_port
  foreach transition $transition_points transition_index [range [llength $transition_points]] {
    if {![dict size $combinational]} {
      break
    }
    set_input_transition $transition $data_inputs
    dict for {pin from} $combinational {
      foreach edge {rise fall} {
        set combinational_arcs($pin,delay,$edge,$transition_index,$load_index) \
          [path_arrival [get_ports $from] [get_ports $pin] $edge $side]
        set combinational_arcs($pin,transition,$edge,$transition_index,$load_index) \
          [get_property [get_ports $pin] slew_${side}_$edge]
      }
    }
  }
  set_input_transition 0 $data_inputs
}
phase "clock to output"

# Splits a flat list, measured row by row, into rows of count values
proc rows_of {values count} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $count} {
    lappend rows [lrange $values $start [expr {$start + $count - 1}]]
  }
  return $rows
}

# ============================================================================
# View text
# ============================================================================

proc delay_groups {pin related type sense table} {
  global transition_points load_points
  upvar #0 $table figures
  set count [llength $load_points]
  set text "      timing() \{\n        related_pin : \"$related\";\n"
  if {$sense ne ""} {
    append text "        timing_sense : $sense;\n"
  }
  append text "        timing_type : $type;\n"
  foreach {name kind edge} {cell_rise delay rise rise_transition transition rise
                            cell_fall delay fall fall_transition transition fall} {
    set rows {}
    foreach row_index [range [llength $transition_points]] {
      set row {}
      foreach column_index [range $count] {
        lappend row $figures($pin,$kind,$edge,$row_index,$column_index)
      }
      lappend rows $row
    }
    append text [table_group $name delay_template $transition_points $load_points $rows]
  }
  append text "      \}\n"
  return $text
}

proc constraint_groups {pin} {
  global transition_points constraints
  set count [llength $transition_points]
  set text ""
  foreach check {hold setup} {
    append text "      timing() \{\n        related_pin : \"clk\";\n"
    append text "        timing_type : ${check}_rising;\n"
    foreach edge {rise fall} {
      append text [table_group ${edge}_constraint constraint_template $transition_points \
                     $transition_points [rows_of $constraints($pin,$check,$edge) $count]]
    }
    append text "      \}\n"
  }
  return $text
}

# The clock tree arcs of write_timing_model are taken at an ideal ramp on
# clk. A slower edge delays only the root, so every entry moves by the change
# of the mean register arrival.
proc clock_tree_groups {group} {
  global transition_points clock_insertion
  set base [dict get $clock_insertion [lindex $transition_points 0]]
  set text ""
  foreach type {min_clock_tree_path max_clock_tree_path} {
    append text "      timing() \{\n        timing_sense : positive_unate;\n"
    append text "        timing_type : $type;\n"
    set start [string first "timing_type : $type;" $group]
    foreach edge {rise fall} {
      set table [string first "cell_$edge\(scalar\) \{" $group $start]
      if {$start < 0 || $table < 0 ||
          ![regexp -start $table {values\("([-0-9.eE]+)"\)} $group -> value]} {
        error "views_liberty: no cell_$edge of $type on clk"
      }
      set row {}
      foreach transition $transition_points {
        lappend row [expr {$value + [dict get $clock_insertion $transition] - $base}]
      }
      append text "        cell_$edge\(clock_tree_template\) \{\n"
      append text "          values(\"[number_list $row]\");\n        \}\n"
    }
    append text "      \}\n"
  }
  return $text
}

set templates "  lu_table_template(constraint_template) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[number_list $transition_points]\");
    index_2(\"[number_list $transition_points]\");
  \}
  lu_table_template(delay_template) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[number_list $transition_points]\");
    index_2(\"[number_list $load_points]\");
  \}
  lu_table_template(clock_tree_template) \{
    variable_1 : input_net_transition;
    index_1(\"[number_list $transition_points]\");
  \}"
if {![regsub {  lu_table_template\(template_1\) \{[^\}]*\}} $model_text $templates text]} {
  error "views_liberty: no table template in the written model"
}

# The cell area is the die, so that an area report at the chip counts the
# whole macro
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {![regsub {\n    area : [-0-9.eE]+ *\n} $text "\n    area : [format %.4f $die_area];\n" text]} {
  error "views_liberty: no cell area in the written model"
}

# Early view: the inputs keep the constraint arcs of the late view, which
# serve the hold checks at the chip, and take only their early capacitance
# from this session
if {$analysis eq "early"} {
  set late_pins [pin_groups [read_text $late_view]]
  if {[lsort [dict keys $model_pins]] ne [lsort [dict keys $late_pins]]} {
    error "views_liberty: the pins of $late_view differ from the early view"
  }
}

# The delay tables of an output already hold its wire inside the macro, and
# OpenSTA adds an output pin's capacitance to the load it drives, so every
# output pin is given none
set written 0
dict for {pin group} $model_pins {
  set head [pin_head $group]
  if {[string match "*\n      direction : output;*" $head] &&
      ![regsub {\n      capacitance : [^\n]*} $head "\n      capacitance : 0.0000;" head]} {
    error "views_liberty: no capacitance of output $pin"
  }
  set body ""
  if {$pin eq "clk"} {
    append body [clock_tree_groups $group]
  } elseif {[info exists constraints($pin,setup,rise)]} {
    append body [constraint_groups $pin]
  } elseif {$analysis eq "early" && [string match "*\n      direction : input;*" $group]} {
    set late_group [dict get $late_pins $pin]
    set start [string first "      timing() \{" $late_group]
    if {$start >= 0} {
      set body [string range $late_group $start end-6]
    }
  }
  if {[info exists clock_outputs($pin,delay,rise,0,0)]} {
    append body [delay_groups $pin clk rising_edge "" clock_outputs]
  }
  if {[info exists combinational_arcs($pin,delay,rise,0,0)]} {
    append body [delay_groups $pin [dict get $combinational $pin] combinational positive_unate \
                   combinational_arcs]
  }
  if {$body eq "" && [string first "timing() \{" $group] < 0} {
    continue
  }
  if {$body eq ""} {
    error "views_liberty: no timing arc measured for pin $pin"
  }
  set text [replace_group $text $group "$head\n[string trimright $body \n]\n    \}"]
  incr written
}

write_text $views_dir/$view.lib $text
file delete -force $work_dir

puts [format "Corner %s, %s view, %d pins, tables over %d transitions and %d loads, area %.1f um2" \
  $corner $analysis $written [llength $transition_points] [llength $load_points] $die_area]

# The views manifest holds the mean register arrival against the integration
# SDC, so only the late session, which reads the kit's libraries, reports it
set clock_kind [expr {$stage ne "3_place" ? "propagated" : "ideal"}]
if {$analysis eq "late"} {
  puts [format "Corner %s, late view, %s clock, mean register clock arrival %.1f ps" \
    $corner $clock_kind $register_arrival]
} else {
  puts "Corner $corner, early view from the minimum pin capacitances, $clock_kind clock"
}

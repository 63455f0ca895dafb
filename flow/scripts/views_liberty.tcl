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

# Pin group with the values of its setup and hold arcs taken from figures,
# a dict of {setup|hold} {rise|fall} and value
proc set_check_values {group figures} {
  set lines {}
  set check ""
  set edge  ""
  set count 0
  foreach line [split $group \n] {
    if {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
      set check [expr {$type in {setup_rising hold_rising} ? [string range $type 0 end-7] : ""}]
    }
    regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge
    if {$check ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      if {![dict exists $figures $check $edge]} {
        error "views_liberty: no $check figure for a $edge input"
      }
      set line $head[format %.5f [dict get $figures $check $edge]]$tail
      incr count
    }
    lappend lines $line
  }
  if {$count == 0 && [regexp {timing_type : (setup|hold)_rising;} $group]} {
    error "views_liberty: no setup or hold value read in\n$group"
  }
  return [join $lines \n]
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

# ============================================================================
# Late view
# ============================================================================

if {$analysis eq "late"} {
  write_sdc $views_dir/${design_name}_$corner.sdc
  write_timing_model -library_name $view $work_dir/$view.lib

  # write_timing_model also sets the derates aside, so its setup and hold
  # arcs leave out the on-chip variation of the clock and data paths behind
  # them, which the derates at the chip cannot reach. Each arc is measured
  # again here with the flow's derates, from a zero input delay against the
  # clk pin, as the chip will time the pin. Paths to the outputs stay out,
  # because the view gives them delay arcs.
  set_clock_uncertainty 0 [get_clocks clk]
  set_false_path -to [all_outputs]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set period [get_property [get_clocks clk] period]

  set text [read_text $work_dir/$view.lib]
  dict for {pin group} [pin_groups $text] {
    if {![string match "*\n      direction : input;\n*" $group] ||
        [string match "*\n      clock : true;\n*" $group]} {
      continue
    }
    set port    [get_ports $pin]
    set figures {}
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack  [get_property $port slack_min_$edge]
      if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
        dict set figures setup $edge [expr {$period - $setup_slack}]
      }
      if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
        dict set figures hold $edge [expr {-$hold_slack}]
      }
    }
    set text [replace_group $text $group [set_check_values $group $figures]]
  }
  write_text $views_dir/$view.lib $text
}

# ============================================================================
# Early view
# ============================================================================

# The hold arcs of the early view serve the hold checks at the chip. Every
# input pin therefore keeps the arcs of the late view and takes only its
# early capacitance from here, while the outputs take their early arcs.
if {$analysis eq "early"} {
  write_timing_model -library_name $view $work_dir/$view.lib
  set text       [read_text $work_dir/$view.lib]
  set early_pins [pin_groups $text]
  set late_pins  [pin_groups [read_text $late_view]]
  if {[lsort [dict keys $early_pins]] ne [lsort [dict keys $late_pins]]} {
    error "views_liberty: the pins of $late_view differ from the early view"
  }
  dict for {pin group} $early_pins {
    if {![string match "*\n      direction : input;\n*" $group]} {
      continue
    }
    if {![regexp {\n      capacitance : [^\n]*\n} $group capacitance] ||
        ![regsub {\n      capacitance : [^\n]*\n} [dict get $late_pins $pin] $capacitance merged]} {
      error "views_liberty: no capacitance of input $pin"
    }
    set text [replace_group $text $group $merged]
  }
  write_text $views_dir/$view.lib $text
}

file delete -force $work_dir

# The views manifest holds the mean register arrival against the integration
# SDC, so only the late session, which reads the kit's libraries, reports it
set clock_kind [expr {$stage ne "3_place" ? "propagated" : "ideal"}]
if {$analysis eq "late"} {
  puts [format "Corner %s, late view, %s clock, mean register clock arrival %.1f ps" \
    $corner $clock_kind [mean_clock_arrival clk]]
} else {
  puts "Corner $corner, early view from the minimum pin capacitances, $clock_kind clock"
}

# ============================================================================
# clock_power.tcl
# Clock network power by level and branch at TT
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] .. flow scripts reports.tcl]
source [file join [file dirname [info script]] .. flow scripts clock_tree.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_build/6_final.odb"}]

set_thread_count $thread_count
suppress_message STA 1212
foreach file [liberty_files TT] {
  read_liberty $file
}
read_db $database
set_parasitics

set ::clock_tree_built 1
read_sdc $flow_sdc

if {[catch {load_parasitics $database clock_power} source]} {
  puts "FAIL  $source"
  exit 1
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# ============================================================================
# Activity
# ============================================================================

# Only the clock toggles, so a register's power is that of its clock pin. The
# gated clocks run on every cycle, as in the workload, whose pipeline clock
# never stops. OpenSTA would otherwise scale them by the gate enable's
# probability.
set_power_activity -input -activity 0
set gate_outputs [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "direction == output"]
set_power_activity -pins $gate_outputs -activity 2 -duty 0.5

# ============================================================================
# Tree
# ============================================================================

# Level of a clock cell, from its name and what it drives. The flow's own
# cells carry their role in their name, the builder's are clkbuf_*.
proc level_of {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  foreach {pattern level} {clk_port* trunk clk_trunk* trunk clk_delay* padding
                           clk_detour* detour clk_sram* sram} {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal] && [is_sink [$iterm getInst]]} {
      return leaf
    }
  }
  return branch
}

# Branch that a padding buffer on the trunk belongs to: the first cell below
# it that is no padding
proc branch_below {inst} {
  while {[string match clk_delay* [$inst getName]]} {
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      return trunk
    }
    set inst [lindex $loads 0]
  }
  return [$inst getName]
}

# Walk from the clk pin. Each cell gets a level and a branch. A branch starts
# at a clock gate or at the first builder buffer below the trunk. The
# builder's dummy loads (clkload*) drive nothing and only add capacitance.
set port_net [[$block findBTerm clk] getNet]
set cells {}
set sinks {}
set clock_nets [list $port_net]
set pending [list $port_net trunk]
while {[llength $pending]} {
  set pending [lassign $pending net branch]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sink $inst]} {
      dict set sinks $inst $branch
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL" && [string match clkload* [$inst getName]]} {
      dict set cells $inst [list dummy $branch]
      continue
    }
    if {$output eq "NULL" || (![is_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]])} {
      puts "FAIL  [$inst getName] on the clock network is neither buffer, gate nor sink"
      exit 1
    }
    set level [level_of $inst]
    set cell_branch $branch
    if {$branch eq "trunk" && $level ni {trunk padding}} {
      set cell_branch [$inst getName]
    } elseif {$branch eq "trunk" && $level eq "padding"} {
      set cell_branch [branch_below $inst]
    }
    dict set cells $inst [list $level $cell_branch]
    lappend clock_nets $output
    lappend pending $output [expr {$level eq "trunk" ? "trunk" : $cell_branch}]
  }
}

# ============================================================================
# Power
# ============================================================================

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# The switching power of a net is shared between its wire and its load pins
# in proportion to their capacitance
set load_kinds {buffer dummy gate register sram}
proc load_kind {inst} {
  global sram_master
  set master [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    return dummy
  }
  if {$master eq $sram_master} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[is_sink $inst]} {
    return register
  }
  return buffer
}

set levels {trunk gate branch leaf padding detour sram dummy}
set branches {}
foreach level $levels {
  dict set by_level $level [dict create cells 0 internal 0.0 wire 0.0 buffer 0.0 dummy 0.0 gate 0.0 register 0.0 sram 0.0]
}
set wire_cap 0.0
set masters {}

dict for {inst entry} $cells {
  lassign $entry level branch
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching
  if {$level eq "dummy"} {
    dict set by_level dummy cells [expr {[dict get $by_level dummy cells] + 1}]
    dict set by_level dummy internal [expr {[dict get $by_level dummy internal] + $internal}]
    dict set branches $branch [expr {[dict exists $branches $branch] ? [dict get $branches $branch] + $internal : $internal}]
    dict incr masters "[[$inst getMaster] getName] $level"
    continue
  }
  set net [sta::find_net [[output_net $inst] getName]]
  set total_cap [$net capacitance $scene max]
  set shares [dict create wire [$net wire_capacitance $scene max]]
  set wire_cap [expr {$wire_cap + [dict get $shares wire]}]
  foreach kind $load_kinds {
    dict set shares $kind 0.0
  }
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set port [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] liberty_port]
    dict set shares [load_kind [$iterm getInst]] \
      [expr {[dict get $shares [load_kind [$iterm getInst]]] + [$port capacitance $scene max]}]
  }
  dict set by_level $level cells [expr {[dict get $by_level $level cells] + 1}]
  dict set by_level $level internal [expr {[dict get $by_level $level internal] + $internal}]
  dict for {kind cap} $shares {
    dict set by_level $level $kind \
      [expr {[dict get $by_level $level $kind] + ($total_cap > 0 ? $switching * $cap / $total_cap : 0.0)}]
  }
  dict set branches $branch [expr {[dict exists $branches $branch] ? [dict get $branches $branch] + $internal + $switching : $internal + $switching}]
  dict incr masters "[[$inst getMaster] getName] $level"
}

# ============================================================================
# Report
# ============================================================================

puts "Clock network of [file tail $database] at TT, $source parasitics, clock on every cycle\n"

puts "Power by level (mW)\n"
puts [format "%-8s %6s %9s %9s %9s %9s %9s %9s %9s %9s" Level Cells Internal Wire \
  "Buf pins" "Dummies" "Gate pins" "Reg pins" "SRAM pins" Total]
set totals [dict create cells 0 internal 0.0 wire 0.0 buffer 0.0 dummy 0.0 gate 0.0 register 0.0 sram 0.0]
foreach level $levels {
  set row [dict get $by_level $level]
  set sum 0.0
  foreach key {internal wire buffer dummy gate register sram} {
    set sum [expr {$sum + [dict get $row $key]}]
    dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
  }
  dict incr totals cells [dict get $row cells]
  puts [format "%-8s %6d %9s %9s %9s %9s %9s %9s %9s %9s" $level [dict get $row cells] \
    {*}[lmap key {internal wire buffer dummy gate register sram} {milliwatts [dict get $row $key]}] \
    [milliwatts $sum]]
}
set network 0.0
foreach key {internal wire buffer dummy gate register sram} {
  set network [expr {$network + [dict get $totals $key]}]
}
puts [format "%-8s %6d %9s %9s %9s %9s %9s %9s %9s %9s" total [dict get $totals cells] \
  {*}[lmap key {internal wire buffer dummy gate register sram} {milliwatts [dict get $totals $key]}] \
  [milliwatts $network]]

# Registers and SRAMs spend power inside at each clock edge too. The tree
# does not change it, but it is part of what the clock costs.
set register_internal 0.0
set register_count 0
set sram_internal 0.0
set sink_count {}
dict for {inst branch} $sinks {
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]
  if {[load_kind $inst] eq "sram"} {
    set sram_internal [expr {$sram_internal + $power}]
  } else {
    set register_internal [expr {$register_internal + $power}]
    incr register_count
  }
  dict incr sink_count $branch
}
puts ""
puts [format "Clock network total           %8s mW" [milliwatts $network]]
puts [format "Registers inside, clock only  %8s mW (%d registers)" [milliwatts $register_internal] $register_count]
puts [format "SRAMs inside, clock only      %8s mW (Liberty)" [milliwatts $sram_internal]]
puts [format "Clock wire capacitance        %8.1f fF" [expr {$wire_cap * 1e15}]]

puts "\nPower by branch (mW), clock cells only\n"
puts [format "%-28s %6s %9s" Branch Sinks Power]
foreach branch [lsort [dict keys $branches]] {
  set count [expr {[dict exists $sink_count $branch] ? [dict get $sink_count $branch] : 0}]
  puts [format "%-28s %6d %9s" $branch $count [milliwatts [dict get $branches $branch]]]
}

puts "\nClock cells by master and level\n"
foreach key [lsort [dict keys $masters]] {
  puts [format "%-28s %-8s %5d" {*}$key [dict get $masters $key]]
}

# ============================================================================
# Clock wires by layer
# ============================================================================

set lengths {}
set routed 0
foreach net [lsort -unique $clock_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set routed 1
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[odb::dbWirePathShape_layer_get $shape] getName]
      set rect [$box getBox]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) +
                                     max([$rect dx], [$rect dy])}]
    }
  }
}
if {$routed} {
  puts "\nClock wire length by layer (um)\n"
  set sum 0.0
  foreach layer [lsort [dict keys $lengths]] {
    set length [microns [dict get $lengths $layer]]
    set sum [expr {$sum + $length}]
    puts [format "%-6s %10.1f" $layer $length]
  }
  puts [format "%-6s %10.1f" total $sum]
} else {
  puts "\nClock wires not routed: no length by layer"
}

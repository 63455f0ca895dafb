# ============================================================================
# clock_tree.tcl
# Trunk, detours and balance of the built clock tree
# ============================================================================

# ============================================================================
# Netlist helpers
# ============================================================================

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc is_sink {inst} {
  global sram_master
  set name [[$inst getMaster] getName]
  return [expr {[string match SDFH* $name] || $name eq $sram_master}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Register and SRAM clock pins below a net, through buffers
proc sinks_below {root} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        lappend sinks $iterm
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $sinks
}

# Buffers below a net that drive registers or SRAMs themselves
proc leaves_below {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_net $inst]
      if {![is_buffer $inst] || $output eq "NULL"} {
        continue
      }
      set drives_sinks 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && [is_sink [$load getInst]]} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

proc add_buffer {prefix location {master ""}} {
  global clock_buffer clock_cells
  if {$master eq ""} {
    set master $clock_buffer
  }
  incr clock_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$clock_cells]
  lassign $location x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_net_$clock_cells]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Moves the loads onto a new buffer at the location, fed from the source net
proc drive_from {source loads prefix location {master ""}} {
  set inst [add_buffer $prefix $location $master]
  [$inst findITerm A] connect $source
  set net [output_net $inst]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Puts a number of delay buffers in front of an input pin
proc pad {iterm count} {
  global delay_buffer
  set location [centre [$iterm getInst]]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    drive_from $net [list $iterm] clk_delay $location $delay_buffer
  }
}

# ============================================================================
# Arrivals
# ============================================================================

# The tree is balanced at the slow corner
set tree_corner ss

# Latest arrival in ps at each sink clock pin, by odb pin
proc sink_arrivals {} {
  global tree_corner
  estimate_parasitics -placement
  set by_iterm {}
  dict for {pin arrival} [clock_arrivals $tree_corner] {
    dict set by_iterm [sta::sta_to_db_pin $pin] $arrival
  }
  return $by_iterm
}

proc latest {arrivals iterms} {
  set values {}
  foreach iterm $iterms {
    if {[dict exists $arrivals $iterm]} {
      lappend values [dict get $arrivals $iterm]
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$values]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ============================================================================
# Trunk
# ============================================================================

# The builder roots the gate level at the centre of the clock gates, far off
# the clk pin, so the gate level is rebuilt from a port buffer and one trunk
# buffer. Returns the branch heads: the clock gates and the root buffer of
# the free-running registers.
proc rebuild_trunk {trunk_share} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]

  set heads {}
  set old_cells {}
  set old_nets {}
  set pending [list $port_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net ne $port_net} {
      lappend old_nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_net $inst]
      if {[string match ICG* [[$inst getMaster] getName]] ||
          ([$net getName] eq "clk_regs" && $output ne "NULL")} {
        lappend heads $inst
      } elseif {[is_buffer $inst] || $output eq "NULL"} {
        lappend old_cells $inst
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        error "[$inst getName] sits on the clock trunk"
      }
    }
  }

  foreach inst $heads {
    [clock_input $inst] disconnect
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # The branch with the most sinks has the deepest tree and hangs on the port
  # buffer itself. The trunk buffer for the others stands on the line from
  # the pin to their sink-weighted centre.
  set largest {}
  set weights {}
  foreach inst $heads {
    set count [llength [sinks_below [output_net $inst]]]
    lappend weights $inst $count
    if {![llength $largest] || $count > [lindex $largest 1]} {
      set largest [list $inst $count]
    }
  }
  set largest [lindex $largest 0]
  set weight 0
  set sum_x 0.0
  set sum_y 0.0
  foreach {inst count} $weights {
    if {$inst eq $largest} {
      continue
    }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $count * $x}]
    set sum_y [expr {$sum_y + $count * $y}]
    incr weight $count
  }
  lassign [centre [lindex [$port getBPins] 0]] pin_x pin_y
  set core_bottom [[$block getCoreArea] yMin]
  set port_spot [list $pin_x [expr {$core_bottom + [dbu 0.5]}]]
  set trunk_spot [list \
    [expr {$pin_x + $trunk_share * ($sum_x / $weight - $pin_x)}] \
    [expr {$pin_y + $trunk_share * ($sum_y / $weight - $pin_y)}]]

  set port_buffer [drive_from $port_net {} clk_port $port_spot]
  set trunk_buffer [drive_from [output_net $port_buffer] {} clk_trunk $trunk_spot]
  foreach inst $heads {
    set source [expr {$inst eq $largest ? $port_buffer : $trunk_buffer}]
    [clock_input $inst] connect [output_net $source]
  }
  puts [format "Trunk: %d old cells removed, %s on the port buffer, trunk buffer at (%.1f, %.1f), %d branches" \
    [llength $old_cells] [$largest getName] [microns [lindex $trunk_spot 0]] \
    [microns [lindex $trunk_spot 1]] [llength $heads]]
  return $heads
}

# ============================================================================
# Leaf clusters
# ============================================================================

# Bounding box of the instances in microns, as {width height}
proc spread {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [microns [expr {$x_max - $x_min}]] [microns [expr {$y_max - $y_min}]]]
}

proc sink_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_sink [$iterm getInst]]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

# The builder clusters at most max_fanout sinks on a leaf, and the same limit
# ends its H-tree. Sibling leaves on one net of the H-tree are merged here
# while the merged leaf holds at most max_sinks sinks within max_diameter in
# either direction, so the H-tree keeps its shape and the leaves grow. The
# emptied buffers and the builder's dummy loads on their nets are removed.
# Returns the number of leaves removed.
proc merge_leaves {heads max_sinks max_diameter} {
  set removed 0
  set pending [lmap head $heads {output_net $head}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaves {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer $inst] || [output_net $inst] eq "NULL"} {
        continue
      }
      if {[llength [sink_insts [output_net $inst]]]} {
        lappend leaves $inst
      } else {
        lappend pending [output_net $inst]
      }
    }

    # West to east, each leaf takes in the next siblings that still fit
    set leaves [lsort -command {apply {{a b} {
      expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} $leaves]
    set merged {}
    foreach leaf $leaves {
      if {$leaf in $merged} {
        continue
      }
      set sinks [sink_insts [output_net $leaf]]
      foreach other $leaves {
        if {$other eq $leaf || $other in $merged} {
          continue
        }
        set other_sinks [sink_insts [output_net $other]]
        if {[llength $sinks] + [llength $other_sinks] > $max_sinks} {
          continue
        }
        lassign [spread [concat $sinks $other_sinks]] width height
        if {$width > $max_diameter || $height > $max_diameter} {
          continue
        }
        set other_net [output_net $other]
        foreach iterm [$other_net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          $iterm disconnect
          if {[is_sink $load]} {
            $iterm connect [output_net $leaf]
          } else {
            odb::dbInst_destroy $load
          }
        }
        odb::dbInst_destroy $other
        odb::dbNet_destroy $other_net
        lappend merged $other
        incr removed
        set sinks [concat $sinks $other_sinks]
      }

      # The leaf buffer moves to the centre of its sinks
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign [centre $sink] x y
        incr sum_x $x
        incr sum_y $y
      }
      $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    }
  }
  return $removed
}

# ============================================================================
# Detours
# ============================================================================

# The builder can hang a cluster of sinks on a tap far from them, and the
# leaf merge then moves the leaf buffer to its sinks, so one wire crosses the
# die (run A1 of the 1.2 GHz grade: 100 um to a leaf of clk_guide, 117 ps).
# Each leaf further than max_distance (Manhattan) from its driver is hung on
# the nearest buffer of the same branch that drives leaves. Returns the
# number of leaves moved.
proc rehang_distant_leaves {head max_distance} {
  set leaves {}
  set taps {}
  set pending [list [output_net $head]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_leaves 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer $inst] || [output_net $inst] eq "NULL"} {
        continue
      }
      set below [output_net $inst]
      if {[llength [sink_insts $below]] == [llength [$below getITerms]] - 1} {
        lappend leaves $inst
        set drives_leaves 1
      } else {
        lappend pending $below
      }
    }
    if {$drives_leaves} {
      lappend taps $net
    }
  }

  set moved 0
  foreach leaf $leaves {
    set input [clock_input $leaf]
    set driver_net [$input getNet]
    set driver {}
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centre $leaf] x y
    lassign [centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [dbu $max_distance]} {
      continue
    }
    set nearest {}
    foreach tap $taps {
      foreach iterm [$tap getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        lassign [centre [$iterm getInst]] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $tap]
        }
      }
    }
    if {$nearest eq "" || [lindex $nearest 1] eq $driver_net} {
      continue
    }
    $input disconnect
    $input connect [lindex $nearest 1]
    puts [format "Leaf %s hung from %s to %s, %.1f um away" [$leaf getName] [$driver getName] \
      [[lindex $nearest 1] getName] [microns [lindex $nearest 0]]]
    incr moved
  }
  return $moved
}

# Points along a path from one location to another that drops to the band
# below the SRAM row, runs along it and rises again, one every step
proc band_path {from to band_y step} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set corners [list $from [list $from_x $band_y] [list $to_x $band_y] $to]
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / double($step))))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set remaining [expr {$length * $i / double($count)}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set segment [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$remaining <= $segment || $b eq $to} {
        set fraction [expr {$segment > 0 ? min(1.0, $remaining / double($segment)) : 0.0}]
        lappend points [list \
          [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set remaining [expr {$remaining - $segment}]
    }
  }
  return $points
}

# Leaves that the tree reaches late, mostly across the SRAM row, are taken
# off their branch and driven by a repeater chain of their own from the head
# of the branch. Returns the first buffer of each chain with the typical
# arrival of the branch.
proc reroute_late_leaves {head margin step band_y} {
  set tap [output_net $head]
  set arrivals [sink_arrivals]
  set leaves {}
  set times {}
  foreach leaf [leaves_below $tap] {
    set time [latest $arrivals [sinks_below [output_net $leaf]]]
    lappend leaves [list $leaf $time]
    lappend times $time
  }
  if {[llength $times] < 2} {
    return {}
  }
  set typical [median $times]

  # Late leaves in groups of neighbours
  set groups {}
  foreach entry [lsort -real -index 1 -decreasing $leaves] {
    lassign $entry leaf time
    if {$time <= $typical + $margin} {
      continue
    }
    lassign [centre $leaf] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) < [dbu $step]} {
        lappend members $leaf
        lset groups $i [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $leaf]]
    }
  }

  set chains {}
  foreach group $groups {
    lassign $group - - members
    set sum_x 0
    set sum_y 0
    foreach leaf $members {
      lassign [centre $leaf] x y
      incr sum_x $x
      incr sum_y $y
    }
    set target [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set points [band_path [centre $head] $target [dbu $band_y] [dbu $step]]
    set source $tap
    set first {}
    foreach point [lrange $points 0 end-1] {
      set repeater [drive_from $source {} clk_detour $point]
      if {$first eq ""} {
        set first $repeater
      }
      set source [output_net $repeater]
    }
    set inputs [lmap leaf $members {clock_input $leaf}]
    set last [drive_from $source $inputs clk_detour [lindex $points end]]
    if {$first eq ""} {
      set first $last
    }
    lappend chains $first $typical
    puts [format "Detour: %d late leaves of %s, %d repeaters" \
      [llength $members] [$head getName] [llength $points]]
  }
  return $chains
}

# ============================================================================
# Sizing
# ============================================================================

# Slowest transition at the output of a cell in ps, over the corners
proc output_slew {inst} {
  set pin [get_pins [$inst getName]/Y]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Every buffer below the heads gets the first cell of its list whose output
# transition stays within the target: the leaf list for buffers that drive
# registers or SRAMs, the branch list for the others. The tree is sized from
# the heads down, so that each choice sees the transition of the stage above
# it. Returns the count of buffers by cell.
proc size_tree {heads leaf_cells branch_cells slew_target} {
  set counts {}
  set pending {}
  foreach head $heads {
    lappend pending [output_net $head]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer $inst] || [output_net $inst] eq "NULL"} {
        continue
      }
      set candidates $branch_cells
      foreach load [[output_net $inst] getITerms] {
        if {![$load isOutputSignal] && [is_sink [$load getInst]]} {
          set candidates $leaf_cells
        }
      }
      foreach candidate $candidates {
        replace_cell [$inst getName] $candidate
        if {[output_slew $inst] <= $slew_target} {
          break
        }
      }
      dict incr counts $candidate
      lappend pending [output_net $inst]
    }
  }
  return $counts
}

# ============================================================================
# Balance
# ============================================================================

# Pads each branch or leaf with delay buffers at its input up to the target.
# By default a buffer is added only where it ends at most 0.3 of its delay
# past the target, since the latest sink sets the insertion delay.
proc balance {branches target buffer_delay {overshoot 0.3}} {
  set arrivals [sink_arrivals]
  set added 0
  foreach inst $branches {
    set time [latest $arrivals [sinks_below [output_net $inst]]]
    set count [expr {int(floor(($target - $time) / $buffer_delay + $overshoot))}]
    if {$count > 0} {
      puts [format "  %-40s %7.1f ps, %d delay buffers" [$inst getName] $time $count]
      pad [clock_input $inst] $count
      incr added $count
    }
  }
  return $added
}

proc slowest {heads} {
  set arrivals [sink_arrivals]
  set target 0.0
  foreach head $heads {
    set target [expr {max($target, [latest $arrivals [sinks_below [output_net $head]]])}]
  }
  return $target
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each pin gets a buffer of its own beside it, fed like the nearest leaf of
# its branch, so it arrives with that leaf's registers
proc attach_srams {sram_clocks} {
  foreach {pin root} $sram_clocks {
    lassign [centre $pin] pin_x pin_y
    set nearest {}
    foreach leaf [leaves_below $root] {
      if {[string match clk_sram* [$leaf getName]]} {
        continue
      }
      lassign [centre $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    if {![llength $nearest]} {
      error "no register leaf below [$root getName]"
    }
    lassign $nearest distance leaf
    drive_from [[clock_input $leaf] getNet] [list $pin] clk_sram [list $pin_x $pin_y]
    puts [format "%-40s beside %-30s %6.1f um" \
      [[$pin getInst] getName] [$leaf getName] [microns $distance]]
  }
}

# ============================================================================
# Input registers
# ============================================================================

# Registers that the stream inputs reach through buffers and hold delay cells
proc input_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach port [$block getBTerms] {
    if {![string match in_* [$port getName]]} {
      continue
    }
    set pending [list [$port getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && [output_net $inst] ne "NULL"} {
          lappend pending [output_net $inst]
        } elseif {[string match SDFH* $master] &&
                  [[$iterm getMTerm] getName] eq "D" && $inst ni $registers} {
          lappend registers $inst
        }
      }
    }
  }
  if {![llength $registers]} {
    error "no register behind the stream inputs"
  }
  return $registers
}

# Leaf buffers of those registers
proc input_register_leaves {} {
  set leaves {}
  foreach inst [input_registers] {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [$driver getInst] ni $leaves} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Lead of the stream input registers on the other port registers in ps, as
# {lead reference inputs others}: the mean arrival of the other port
# registers, less that of the input registers. Port registers are those with
# a path from a stream input or rst_n, or to a stream output. The arrivals
# are by odb pin.
proc port_register_lead {arrivals} {
  set stream_inputs [input_registers]
  set port_pins [concat \
    [get_fanout -from [get_ports {in_* rst_n}] -endpoints_only -flat] \
    [get_fanin -to [get_ports out_*] -startpoints_only -flat]]
  set seen {}
  set input_times {}
  set other_times {}
  foreach pin $port_pins {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set iterm [$inst findITerm CLK]
    if {![dict exists $arrivals $iterm]} {
      error "no clock arrival at port register [$inst getName]"
    }
    if {$inst in $stream_inputs} {
      lappend input_times [dict get $arrivals $iterm]
    } else {
      lappend other_times [dict get $arrivals $iterm]
    }
  }
  if {[llength $input_times] != [llength $stream_inputs] || ![llength $other_times]} {
    error "[llength $input_times] of [llength $stream_inputs] stream input registers and [llength $other_times] other port registers found"
  }
  set reference [mean $other_times]
  return [list [expr {$reference - [mean $input_times]}] $reference $input_times $other_times]
}

# Mean arrival over every register clock pin, from which sign-off counts the
# port budgets
proc register_mean {arrivals} {
  set times {}
  dict for {iterm time} $arrivals {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend times $time
    }
  }
  return [mean $times]
}

# Mean arrival of the stream input registers on one leaf
proc input_mean {arrivals leaf registers} {
  set times {}
  foreach iterm [[output_net $leaf] getITerms] {
    if {[$iterm getInst] in $registers && [dict exists $arrivals $iterm]} {
      lappend times [dict get $arrivals $iterm]
    }
  }
  if {![llength $times]} {
    error "no stream input register on [$leaf getName]"
  }
  return [mean $times]
}

# Takes out the delay buffer right in front of an input pin
proc unpad {iterm} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {![string match clk_delay* [$inst getName]]} {
    error "[$inst getName] in front of [[$iterm getInst] getName] is no delay buffer"
  }
  set source [[$inst findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $source
}

# Sets each input leaf on the goal by the mean arrival of its input
# registers. Whole delay buffers come first, never past the goal. The rest,
# under one buffer's delay, is made up by one more delay buffer in LVT or
# SLVT or none, and by the leaf buffer in LVT or SLVT, whichever of the six
# lands nearest. Returns the arrival of each leaf.
proc tune_input_leaves {leaves goal step} {
  set registers [input_registers]
  set arrivals [sink_arrivals]
  foreach leaf $leaves {
    set count [expr {int(floor(($goal - [input_mean $arrivals $leaf $registers]) / $step))}]
    if {$count > 0} {
      pad [clock_input $leaf] $count
    }
  }
  detailed_placement

  set pads {{} BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
  set results {}
  foreach leaf $leaves {
    set master [[$leaf getMaster] getName]
    set flavours [list $master]
    regsub {_L$} $master _SL faster
    if {$faster ne $master && [[ord::get_db] findMaster $faster] ne "NULL"} {
      lappend flavours $faster
    }
    set best {}
    foreach flavour $flavours {
      replace_cell [$leaf getName] $flavour
      foreach pad_cell $pads {
        if {$pad_cell ne ""} {
          drive_from [[clock_input $leaf] getNet] [list [clock_input $leaf]] clk_delay \
            [centre $leaf] $pad_cell
        }
        set time [input_mean [sink_arrivals] $leaf $registers]
        if {$pad_cell ne ""} {
          unpad [clock_input $leaf]
        }
        set error [expr {abs($time - $goal)}]
        if {![llength $best] || $error < [lindex $best 0]} {
          set best [list $error $flavour $pad_cell $time]
        }
      }
    }
    lassign $best error flavour pad_cell time
    replace_cell [$leaf getName] $flavour
    if {$pad_cell ne ""} {
      drive_from [[clock_input $leaf] getNet] [list [clock_input $leaf]] clk_delay \
        [centre $leaf] $pad_cell
    }
    puts [format "  %-40s %-22s pad %-20s %7.1f ps" [$leaf getName] $flavour \
      [expr {$pad_cell eq "" ? "none" : $pad_cell}] $time]
    dict set results [$leaf getName] $time
  }
  detailed_placement
  return $results
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# Report
# ============================================================================

proc branch_summary {heads} {
  set arrivals [sink_arrivals]
  puts [format "%-28s %6s %9s %9s" Branch Sinks Earliest Latest]
  foreach head $heads {
    set times {}
    foreach iterm [sinks_below [output_net $head]] {
      if {[dict exists $arrivals $iterm]} {
        lappend times [dict get $arrivals $iterm]
      }
    }
    if {![llength $times]} {
      continue
    }
    puts [format "%-28s %6d %9.1f %9.1f" [$head getName] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

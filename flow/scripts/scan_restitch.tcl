# ============================================================================
# scan_restitch.tcl
# Stitch the scan chains again in clock leaf order
# ============================================================================

# Chains stitched by location link flops on different clock leaves, so every
# link carries the skew between two leaves and needs hold buffers. Once the
# tree stands, each chain is stitched leaf by leaf: links inside a leaf see
# no skew, and only one link per leaf crosses to another.

set block [ord::get_db_block]

# ============================================================================
# Chains of the placement stage
# ============================================================================

set chain_members {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[llength $line] != 4} {
    error "unparsed line in $chain_file: $line"
  }
  lassign $line chain position - name
  # The list drops the escapes that the database keeps before brackets
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "$name of chain $chain is not in the database"
  }
  dict lappend chain_members $chain $inst
}
close $file
if {[dict size $chain_members] != $chain_count} {
  error "$chain_file holds [dict size $chain_members] chains, not $chain_count"
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net feeding the first flop of each chain, and the gate at its end
set chain_sources {}
set chain_gates {}
dict for {chain members} $chain_members {
  dict set chain_sources $chain [[[lindex $members 0] findITerm SI] getNet]
  set gate [$block findInst scan_out_${chain}_gate]
  if {$gate eq "NULL"} {
    error "no scan_out_${chain}_gate"
  }
  dict set chain_gates $chain $gate
}

# ============================================================================
# Leaves in chain order
# ============================================================================

# Leaves keep the order of the placement stage's chains, by the position of
# their first flop there, so each chain stays in its stripe of the die
set leaf_order {}
set leaf_flops {}
dict for {chain members} $chain_members {
  foreach inst $members {
    set net [leaf_net $inst]
    if {![dict exists $leaf_flops $net]} {
      lappend leaf_order $net
    }
    dict lappend leaf_flops $net $inst
  }
}

# Flops of one leaf from the one nearest to a point, each next one the
# nearest left
proc nearest_order {flops point} {
  set ordered {}
  while {[llength $flops]} {
    lassign $point x y
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [location [lindex $flops $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    set point [location $inst]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

set sequence {}
set point [location [lindex [dict get $chain_members 0] 0]]
foreach net $leaf_order {
  set ordered [nearest_order [dict get $leaf_flops $net] $point]
  lappend sequence {*}$ordered
  set point [location [lindex $ordered end]]
}

# ============================================================================
# Stitch
# ============================================================================

# Chains keep the lengths of the placement stage
foreach inst $sequence {
  [$inst findITerm SI] disconnect
}
set start 0
set links 0
set crossings 0
set chain_text {}
dict for {chain members} $chain_members {
  set length [llength $members]
  set new_members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
  dict set chain_members $chain $new_members

  set source [dict get $chain_sources $chain]
  set previous {}
  set position 0
  foreach inst $new_members {
    [$inst findITerm SI] connect $source
    if {$previous ne ""} {
      incr links
      if {[leaf_net $previous] ne [leaf_net $inst]} {
        incr crossings
      }
    }
    lappend chain_text [format "%d %5d %d %s" $chain $position [expr {$position % 2}] \
      [string map {\\ {}} [$inst getName]]]
    set source [[$inst findITerm QN] getNet]
    set previous $inst
    incr position
  }

  set gate_input [[dict get $chain_gates $chain] findITerm A]
  $gate_input disconnect
  $gate_input connect $source
}

# Buffers that placement repair put on old links and that now drive nothing.
# Spare buffers drive nothing either and are kept by their dont_touch.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}

# ============================================================================
# Chain list
# ============================================================================

set file [open $leaf_chain_file w]
puts $file "# chain position inversions instance"
dict for {chain members} $chain_members {
  set length [llength $members]
  puts $file "# chain $chain: scan_in\[$chain\] -> $length flops -> scan_out\[$chain\], inverted [expr {$length % 2}]"
}
# Spare flops are a class of their own, for the tests that the chip runs
dict for {chain members} $chain_members {
  set spares 0
  foreach inst $members {
    incr spares [string match spare_* [$inst getName]]
  }
  puts $file "# spare flops on chain $chain: $spares"
}
puts $file [join $chain_text \n]
close $file

puts [format "Scan chains in leaf order: %d flops on %d leaves, %d of %d links cross leaves, %d dead buffers removed" \
  [llength $sequence] [llength $leaf_order] $crossings $links $removed]

# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by placed location
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Order by location
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

# Snake through bands of scan_band height, northwards or southwards
proc snake {flops northwards} {
  global scan_band
  set band_height [expr {round($scan_band * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {!$northwards} {
      set band [expr {-$band}]
    }
    set across [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $across $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Each chain takes a vertical stripe of the die with an equal share of the
# flops. It runs south along the stripe's west half and back north along the
# east half, so both its ends lie near the scan pins on the north edge.
set by_x  [lsort -integer -index 1 $flops]
set total [llength $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set stripe [lrange $by_x $start [expr {$start + $size - 1}]]
  set half [expr {$size / 2}]
  lappend chains [concat \
    [snake [lrange $stripe 0 [expr {$half - 1}]] 0] \
    [snake [lrange $stripe $half end] 1]]
  incr start $size
}

# ============================================================================
# Stitch
# ============================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    [$inst findITerm QN] connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The last flop of a chain holds unreset data in function, so each chain end
# is gated with scan_en and scan_out stays low outside shift. The gates take
# scan_en from a buffer of their own beside the port, so that the path from
# scan_en to scan_out stays short and off the tree that drives the SE pins.
proc scan_out_enable {} {
  global port_buffer
  set block [ord::get_db_block]
  set net [$block findNet scan_out_enable]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $block scan_out_enable]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_enable_buffer]
  [$buffer findITerm A] connect [port_net scan_en]
  [$buffer findITerm Y] connect $net
  place_near_port $buffer scan_en
  return $net
}

proc place_near_port {inst port} {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core_top [[$block getCoreArea] yMax]
  set dbu [$block getDefUnits]
  $inst setLocation [$pin xMin] [expr {$core_top - 2 * $dbu}]
  $inst setPlacementStatus PLACED
}

proc gate_chain_end {chain last_flop} {
  global scan_out_gate
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_${chain}_gate]
  set output [odb::dbNet_create $block scan_out_${chain}_gated]
  [$gate findITerm A] connect [output_net $last_flop]
  [$gate findITerm B] connect [scan_out_enable]
  [$gate findITerm Y] connect $output
  place_near_port $gate "scan_out\[$chain\]"
  return $output
}

# The RTL ties scan_out low, possibly through buffers. The constant is cut
# where it enters the buffers, or at the port when there are none.
proc drive_scan_out {chain last_flop} {
  global port_buffer
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set net [port_net $port]
  set source [gate_chain_end $chain $last_flop]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set cell_name [[$cell getMaster] getName]
    if {[string match TIE* $cell_name]} {
      $driver disconnect
      break
    }
    if {![string match BUF* $cell_name]} {
      error "$port is driven by [$cell getName] ($cell_name), not by a constant"
    }
    set input [$cell findITerm A]
    set upstream [$input getNet]
    set upstream_driver [driver_of $upstream]
    if {$upstream_driver ne "NULL" &&
        [string match TIE* [[[$upstream_driver getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $source
      return
    }
    set net $upstream
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_${chain}_buffer]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_near_port $buffer $port
}

set chain_text {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [port_net "scan_in\[$chain\]"]
  set members [lindex $chains $chain]
  set position 0
  foreach flop $members {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    lappend chain_text [format "%d %5d %d %s" $chain $position [expr {$position % 2}] \
      [string map {\\ {}} [$inst getName]]]
    set source [output_net $inst]
    incr position
  }
  drive_scan_out $chain [lindex $members end 0]
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Input ports get a buffer like every other port, just inside the core
set dbu [$block getDefUnits]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set name "scan_in\[$chain\]"
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  insert_buffer -net [[port_net $name] getName] -buffer_cell $port_buffer \
    -location [list [expr {[$pin xMin] / double($dbu)}] [expr {$core_top - 1.0}]] \
    -buffer_name scan_in_${chain}_buffer
}

# ============================================================================
# Chain list
# ============================================================================

# Every SDFH stage inverts, so a flop holds the scan_in bit inverted once for
# each flop ahead of it
set file [open $chain_file w]
puts $file "# chain position inversions instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength [lindex $chains $chain]]
  puts $file "# chain $chain: scan_in\[$chain\] -> $length flops -> scan_out\[$chain\], inverted [expr {$length % 2}]"
}
# Spare flops are a class of their own, for the tests that the chip runs
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set spares 0
  foreach flop [lindex $chains $chain] {
    incr spares [string match spare_* [[lindex $flop 0] getName]]
  }
  puts $file "# spare flops on chain $chain: $spares"
}
puts $file [join $chain_text \n]
close $file

puts "Scan chains: $chain_count, [llength $flops] flops, written to $chain_file"

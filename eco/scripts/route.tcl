# ============================================================================
# route.tcl
# Metal-only ECO routing that holds every unchanged wire
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]
source [file join [file dirname [info script]] wires.tcl]

set_thread_count $thread_count

# ============================================================================
# Procedures
# ============================================================================

set step_start [clock milliseconds]
set step_times {}

proc step_done {name} {
  global step_start step_times
  set now [clock milliseconds]
  set seconds [expr {($now - $step_start) / 1000.0}]
  lappend step_times $name $seconds
  puts [format "ECO step %-30s %8.1f s" $name $seconds]
  set step_start $now
}

# Shapes by layer and via name, to compare wires of two databases
proc shape_names {shapes} {
  set named {}
  foreach shape $shapes {
    lassign $shape kind object
    lappend named [list $kind [$object getName] {*}[lrange $shape 2 end-1]]
  }
  return $named
}

# Copies a wire into a net of another database, by layer, via and pin names
proc copy_wire {source net} {
  set block   [$net getBlock]
  set tech    [$block getTech]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  set decoder [odb::dbWireDecoder]
  $encoder begin $wire
  $decoder begin $source

  # The decoder returns no patch offsets to Tcl, so they are read from the
  # opcodes of each patch in turn
  set patches {}
  for {set index 0} {$index < [$source length]} {incr index} {
    if {([odb::dbWire_getOpcode $source $index] & 0x1f) == 14} {
      lappend patches $index
    }
  }

  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 {
        # Path
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          error "net [$net getName] is routed with a non-default rule"
        }
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      4 {
        # Point
        $encoder addPoint {*}[$decoder getPoint]
      }
      5 {
        # The overloads with a property argument are out of reach from Tcl,
        # so a third argument is taken as the extension
        $encoder addPoint {*}[$decoder getPoint_ext]
      }
      6 {
        # Block via
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "via [[$decoder getVia] getName] of net [$net getName] is missing"
        }
        $encoder addVia $via
      }
      7 {
        # Technology via
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      }
      8 {
        # Patch
        set patches [lassign $patches index]
        set offsets {}
        for {set k 0} {$k < 4} {incr k} {
          lappend offsets [odb::dbWire_getData $source [expr {$index + $k}]]
        }
        $encoder addRect {*}$offsets
      }
      9 {
        # Instance pin
        set iterm [$decoder getITerm]
        set inst  [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        # Block pin
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        error "wire of net [$net getName] has decoder opcode $opcode, which is not copied here"
      }
    }
  }
  $encoder end
  return $wire
}

# Net entries of a DEF by section and name, and the text outside them
proc def_nets {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set entries {}
  set outside {}
  set section ""
  set key ""
  foreach line $lines {
    if {[regexp {^(SPECIALNETS|NETS) \d+ ;} $line - name]} {
      set section $name
      lappend outside $line
      continue
    }
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
      set section ""
      set key ""
    }
    if {$section eq ""} {
      lappend outside $line
      continue
    }
    if {[regexp {^    - (\S+)} $line - name]} {
      set key [list $section $name]
      if {[dict exists $entries $key]} {
        error "$path lists $key twice"
      }
    } elseif {$key eq ""} {
      error "$path: line outside a net entry in $section: $line"
    }
    dict append entries $key "$line\n"
  }
  dict set entries outside [join $outside \n]
  return $entries
}

# Root of an item in a set of joined items
proc find_root {array_name item} {
  upvar $array_name parent
  while {$parent($item) ne $item} {
    set item $parent($item)
  }
  return $item
}

# Pins of a net that its wire leaves apart from the first pin
proc open_pins {net} {
  set boxes {}
  set pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pins $name
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pins] < 2} {
    return {}
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pins
  }
  set shape_index 0
  foreach shape [wire_shapes $wire] {
    incr shape_index
    if {[lindex $shape 0] ne "via"} {
      lassign $shape - layer x1 y1 x2 y2
      lappend boxes [list wire$shape_index [$layer getName] $x1 $y1 $x2 $y2]
      continue
    }
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      lappend boxes [list wire$shape_index [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }

  # Boxes of one pin or shape are joined from the start, and boxes that touch
  # on one layer are joined in turn
  foreach box $boxes {
    set owner [lindex $box 0]
    set parent($owner) $owner
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] owner_a layer_a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] owner_b layer_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set parent([find_root parent $owner_a]) [find_root parent $owner_b]
      }
    }
  }
  set root [find_root parent [lindex $pins 0]]
  set open {}
  foreach pin $pins {
    if {[find_root parent $pin] ne $root} {
      lappend open $pin
    }
  }
  return $open
}

# Reads the result back from its file and compares its DEF with that of
# ECO_DB, net by net and outside the nets. The changed nets are left out.
proc held_wire_check {held_def result eco_nets} {
  set result_db [odb::dbDatabase_create]
  odb::read_db $result_db $result
  set result_def [file rootname $result].def
  odb::write_def [[$result_db getChip] getBlock] $result_def
  odb::dbDatabase_destroy $result_db

  set before [def_nets $held_def]
  set after  [def_nets $result_def]
  if {[dict get $before outside] ne [dict get $after outside]} {
    error "the DEF of $result differs from that of ECO_DB outside the nets"
  }
  set compared 0
  dict for {key text} $before {
    if {$key eq "outside"} {
      continue
    }
    lassign $key section name
    if {![dict exists $after $key]} {
      error "net $name ($section) is missing from $result"
    }
    if {$section eq "NETS" && [dict exists $eco_nets $name]} {
      continue
    }
    if {[dict get $after $key] ne $text} {
      set old [split $text \n]
      set new [split [dict get $after $key] \n]
      for {set line 0} {[lindex $old $line] eq [lindex $new $line]} {incr line} {}
      puts "ECO_DB: [string trim [lindex $old $line]]"
      puts "Result: [string trim [lindex $new $line]]"
      error "held net $name ($section) differs from ECO_DB"
    }
    incr compared
  }
  if {[dict size $after] != [dict size $before]} {
    error "$result has [expr {[dict size $after] - [dict size $before]}] nets more than ECO_DB"
  }
  puts "ECO: wiring of $compared held nets identical to ECO_DB"
  step_done "held wire check"
}

proc report_steps {} {
  global step_times
  set total 0
  foreach {name seconds} $step_times {
    set total [expr {$total + $seconds}]
  }
  puts [format "ECO total %.1f s" $total]
  set file [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $file] - peak
  close $file
  puts [format "ECO peak memory %.2f GB" [expr {$peak / 1048576.0}]]
}

# ============================================================================
# Inputs
# ============================================================================

set eco_db   [file normalize $::env(ECO_DB)]
set eco_out  [file normalize $::env(ECO_OUT)]
set out_root [file rootname $eco_out]

set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $eco_db
set patched [[$patched_db getChip] getBlock]

set file [open $::env(ECO_NETS)]
set eco_nets {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  set net [$patched findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $eco_db"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  dict set eco_nets [$net getName] 1
}
close $file
if {[dict size $eco_nets] == 0} {
  error "$::env(ECO_NETS) lists no net"
}
puts "ECO: [dict size $eco_nets] changed nets in $eco_db"

set held_def ${out_root}_held.def
odb::write_def $patched $held_def
step_done "read and held DEF"

# ECO_CHECK_ONLY=1 compares an existing ECO_OUT with ECO_DB and routes nothing
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]
if {$check_only} {
  odb::dbDatabase_destroy $patched_db
  held_wire_check $held_def $eco_out $eco_nets
  report_steps
  exit
}

# ============================================================================
# Scratch session
# ============================================================================

# The scratch block is read from the DEF, which carries no global route
# guides. Read from the .odb, the held nets kept the guides of the release,
# and the detailed router stopped on them (DRT-0218).
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $held_def
set scratch [ord::get_db_block]
step_done "scratch from DEF"

# Every other net becomes special, its wire turned into special boxes, so
# that the router treats it as fixed and neither rips it up nor needs access
# to its pins. Special boxes of the STRIPE type are read without the end
# extension of a path. A box with both sides odd cannot be read as a path, so
# it is laid as two overlapping boxes one unit shorter.
set held_nets  0
set held_boxes 0
foreach net [$scratch getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $eco_nets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] ne "patch"} {
        check_shape $wire $shape
      }
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr held_boxes
        continue
      }
      lassign $shape - layer x1 y1 x2 y2
      set dx [expr {$x2 - $x1}]
      set dy [expr {$y2 - $y1}]
      if {$dx % 2 && $dy % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] STRIPE
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 STRIPE
        incr held_boxes 2
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        incr held_boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "ECO: $held_nets nets held as $held_boxes special boxes"
step_done "held nets made special"

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Overflow does not stop the ECO as it stops the route stage, because the
# guides of a few nets only steer the detailed router, whose violation count
# decides
global_route -allow_congestion -verbose
step_done "global route"

detailed_route -output_drc ${out_root}_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO: detailed route violations $violations"
step_done "detailed route"

if {$violations > 0} {
  error "$violations routing violations remain, see ${out_root}_drc.rpt"
}

# Only the changed nets are regular nets here. ASAP7 has no antenna rules, so
# the check passes unless the LEF changes.
set antenna_nets [check_antennas -report_file ${out_root}_antennas.rpt]
puts "ECO: antenna violations on $antenna_nets nets"
if {$antenna_nets > 0} {
  error "antenna violations on $antenna_nets changed nets"
}
step_done "antenna check"

# ============================================================================
# Splice
# ============================================================================

puts [format "%-52s %10s %6s" Net "Length um" Vias]
set dbu   [$patched getDbUnitsPerMicron]
set total 0
foreach name [dict keys $eco_nets] {
  set source [[$scratch findNet $name] getWire]
  set net    [$patched findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$source eq "NULL"} {
    set shapes {}
  } else {
    set shapes [shape_names [wire_shapes [copy_wire $source $net]]]
    if {$shapes ne [shape_names [wire_shapes $source]]} {
      error "the wire of net $name changed in the copy"
    }
  }
  $net clearGuides
  set open [open_pins $net]
  if {$open ne ""} {
    error "changed net $name leaves [llength $open] pins unconnected: [lrange $open 0 4]"
  }
  set length 0
  set vias   0
  foreach shape $shapes {
    lassign $shape kind - x1 y1 x2 y2
    if {$kind eq "via"} {
      incr vias
    } elseif {$kind eq "segment"} {
      incr length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
    }
  }
  set total [expr {$total + $length}]
  puts [format "%-52s %10.2f %6d" $name [expr {double($length) / $dbu}] $vias]
}
puts [format "%-52s %10.2f" Total [expr {double($total) / $dbu}]]

odb::write_db $patched_db $eco_out
odb::dbDatabase_destroy $patched_db
step_done "splice and write"

# ============================================================================
# Held wire check
# ============================================================================

held_wire_check $held_def $eco_out $eco_nets
report_steps


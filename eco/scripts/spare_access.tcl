# ============================================================================
# spare_access.tcl
# Router access to the pins of free spare cells
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]
source [file join [file dirname [info script]] wires.tcl]

proc fail {message} {
  puts "SPARE ACCESS FAIL: $message"
  exit 1
}

foreach variable {ECO_FINAL_DB ECO_BLOCKED} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set database     [file normalize $::env(ECO_FINAL_DB)]
set blocked_list [file normalize $::env(ECO_BLOCKED)]
if {[info exists ::env(ECO_REACH)]} {
  set eco_reach $::env(ECO_REACH)
}
file delete $blocked_list

if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ============================================================================
# Access via and routing grid
# ============================================================================

# Spare pins are M1 shapes, and a few flop pins carry M2 as well. A pin
# shape is reached by the default via up from its layer, on the tracks of
# both layers.
set access {}
set checked_layers {}
foreach name {M1 M2} {
  set layer [$tech findLayer $name]
  set via NULL
  foreach candidate [$tech getVias] {
    if {[$candidate isDefault] && [$candidate getBottomLayer] eq $layer} {
      set via $candidate
      break
    }
  }
  if {$via eq "NULL"} {
    fail "no default via up from $name"
  }
  set upper [$via getTopLayer]
  if {[$layer getDirection] eq [$upper getDirection]} {
    fail "$name and [$upper getName] run the same way, which this check does not handle"
  }

  # Via boxes by layer, relative to the via's origin, with the layer's spacing
  set boxes {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    lappend boxes [list [$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$box_layer getSpacing]]
    if {[$box_layer getName] ni $checked_layers} {
      lappend checked_layers [$box_layer getName]
    }
  }
  if {[llength $boxes] != 3} {
    fail "[$via getName] has [llength $boxes] boxes, not one on each of its three layers"
  }
  set pad {}
  set upper_pad {}
  foreach box $boxes {
    lassign $box box_layer x1 y1 x2 y2
    if {$box_layer eq $name} {
      set pad [list $x1 $y1 $x2 $y2]
    } elseif {$box_layer eq [$upper getName]} {
      set upper_pad [list $x1 $y1 $x2 $y2]
    }
  }

  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set x_layer [expr {$vertical ? $layer : $upper}]
  set y_layer [expr {$vertical ? $upper : $layer}]
  dict set access $name [dict create \
    layer     $layer \
    boxes     $boxes \
    pad       $pad \
    upper_pad $upper_pad \
    spacing   [$layer getSpacing] \
    x_tracks  [lsort -integer -unique [[$block findTrackGrid $x_layer] getGridX]] \
    y_tracks  [lsort -integer -unique [[$block findTrackGrid $y_layer] getGridY]]]
}
set grid [$tech getManufacturingGrid]

# Tracks from low to high, both included
proc tracks_within {tracks low high} {
  set first [lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]]
  set found {}
  foreach track [lrange $tracks [expr {$first + 1}] end] {
    if {$track > $high} {
      break
    }
    lappend found $track
  }
  return $found
}

# Squared gap between two boxes, zero where they touch or overlap
proc gap_squared {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {$dx * $dx + $dy * $dy}]
}

proc inside {box outer} {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}]
}

proc shifted {box x y} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# A master's box placed with the instance's orientation
proc placed_box {inst box} {
  lassign $box x1 y1 x2 y2
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set place  [$inst getBBox]
  switch [$inst getOrient] {
    R0   { set edges [list $x1 $y1 $x2 $y2] }
    MX   { set edges [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    MY   { set edges [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    R180 { set edges [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    default {
      fail "[$inst getName] is placed [$inst getOrient], which this check does not handle"
    }
  }
  return [shifted $edges [$place xMin] [$place yMin]]
}

# ============================================================================
# Free spares and their pins
# ============================================================================

set kind_masters {}
foreach {kind master count tie} $spare_kinds {
  dict set kind_masters $kind $master
}

# Gates have every input tied and drive nothing. A flop is free while its D
# pin stays on the data tie, and a change connects its D and its outputs.
set spares {}
set spare_pins {}
set in_use {}
set pin_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [regexp {^spare_[0-9]+_tie_(high|low|data)$} $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind]} {
    fail "spare $name is not named as a spare gate or flop"
  }
  if {![dict exists $kind_masters $kind]} {
    fail "spare $name is of kind $kind, which the settings do not list"
  }
  if {[[$inst getMaster] getName] ne [dict get $kind_masters $kind]} {
    fail "spare $name is a [[$inst getMaster] getName], not a [dict get $kind_masters $kind]"
  }
  set signals {}
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER - GROUND { }
      SIGNAL - CLOCK - SCAN { lappend signals $iterm }
      default {
        fail "pin $name/[[$iterm getMTerm] getName] is of type [$iterm getSigType]"
      }
    }
  }
  if {[llength $signals] == 0} {
    fail "spare $name has no signal pins"
  }

  set pins {}
  set used 0
  set untied {}
  foreach iterm $signals {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set tied [regexp {^spare_[0-9]+_(high|low|data)$} $net_name]
    if {$kind eq "flop"} {
      if {$pin eq "D"} {
        set used [expr {!$tied}]
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend pins $iterm
      }
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set used 1
      }
      lappend pins $iterm
    } elseif {!$tied} {
      lappend untied $name/$pin
    } else {
      lappend pins $iterm
    }
  }
  if {$kind eq "flop" && [$inst findITerm D] eq "NULL"} {
    fail "spare flop $name has no D pin"
  }
  if {$used} {
    dict lappend in_use $kind $inst
    continue
  }
  if {[llength $untied]} {
    fail "free spare input [join $untied {, }] is not on a tie net"
  }
  dict lappend spares $kind $inst
  dict set spare_pins $inst $pins
  incr pin_count [llength $pins]
}
if {[dict size $spares] == 0} {
  fail "no free spare in $database"
}
puts "Free spares: [llength [dict keys $spare_pins]], $pin_count pins to reach"

# ============================================================================
# Access points
# ============================================================================

# Candidate access points follow the detailed router's own pin access. Points
# on the tracks of both via layers come first, and centre lines of the pin's
# shapes only when a pin has fewer than three on-grid points, so a pin with
# enough on-grid points is never reached elsewhere. A point counts when the
# via lies inside the cell and its lower pad keeps the layer's spacing to the
# cell's other pins and obstructions. Shapes on cut layers are part of the
# pin but take no via. A pin shape above M1 can also be left in the layer's
# direction, over a stub of three wire widths beyond either end. Each access
# is returned as the boxes that must stay clear, {LAYER X1 Y1 X2 Y2 SPACING}.
proc access_points {inst iterm} {
  global access grid
  set name [$inst getName]/[[$iterm getMTerm] getName]

  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getType] eq "CUT"} {
      continue
    }
    if {![dict exists $access [$layer getName]]} {
      fail "pin $name has a shape on [$layer getName], which this check does not handle"
    }
    lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {[llength $rects] == 0} {
    fail "pin $name has no shapes"
  }

  set others {}
  foreach other [$inst getITerms] {
    if {$other eq $iterm} {
      continue
    }
    foreach geometry [$other getGeometries] {
      lassign $geometry layer rect
      lappend others [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    lappend others [list [[$box getTechLayer] getName] \
      {*}[placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
  }

  set bbox [$inst getBBox]
  set cell [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set points {}
  foreach type {grid centre_x centre_y centre} {
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      set via [dict get $access $layer]
      set xs [tracks_within [dict get $via x_tracks] $x1 $x2]
      set ys [tracks_within [dict get $via y_tracks] $y1 $y2]
      set centre_x [expr {($x1 + $x2) / 2 / $grid * $grid}]
      set centre_y [expr {($y1 + $y2) / 2 / $grid * $grid}]
      switch $type {
        grid     { }
        centre_x { set xs [expr {[llength $xs] < 3 ? $centre_x : {}}] }
        centre_y { set ys [expr {[llength $ys] < 3 ? $centre_y : {}}] }
        centre   {
          set xs [expr {[llength $xs] < 3 ? $centre_x : {}}]
          set ys [expr {[llength $ys] < 3 ? $centre_y : {}}]
        }
      }
      set spacing [dict get $via spacing]
      foreach x $xs {
        foreach y $ys {
          if {[list $layer $x $y] in $points} {
            continue
          }
          set pad_box [shifted [dict get $via pad] $x $y]
          if {![inside $pad_box $cell] || ![inside [shifted [dict get $via upper_pad] $x $y] $cell]} {
            continue
          }
          set clear 1
          foreach other $others {
            if {[lindex $other 0] eq $layer &&
                [gap_squared $pad_box [lrange $other 1 end]] < $spacing * $spacing} {
              set clear 0
              break
            }
          }
          if {$clear} {
            lappend points [list $layer $x $y]
          }
        }
      }
    }
    if {[llength $points] >= 3} {
      break
    }
  }

  set accesses {}
  foreach point $points {
    lassign $point layer x y
    set boxes {}
    foreach box [dict get $access $layer boxes] {
      lassign $box box_layer x1 y1 x2 y2 spacing
      lappend boxes [list $box_layer {*}[shifted [list $x1 $y1 $x2 $y2] $x $y] $spacing]
    }
    lappend accesses $boxes
  }
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {$layer eq "M1"} {
      continue
    }
    set tech_layer [dict get $access $layer layer]
    set stub    [expr {3 * [$tech_layer getWidth]}]
    set spacing [$tech_layer getSpacing]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      lappend accesses [list [list $layer [expr {$x1 - $stub}] $y1 $x1 $y2 $spacing]]
      lappend accesses [list [list $layer $x2 $y1 [expr {$x2 + $stub}] $y2 $spacing]]
    } else {
      lappend accesses [list [list $layer $x1 [expr {$y1 - $stub}] $x2 $y1 $spacing]]
      lappend accesses [list [list $layer $x1 $y2 $x2 [expr {$y2 + $stub}] $spacing]]
    }
  }
  return $accesses
}

# The placement of obstructions is proven on the pins, whose shapes the
# database gives placed
foreach inst [dict keys $spare_pins] {
  foreach iterm [dict get $spare_pins $inst] {
    set placed {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend placed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set derived {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend derived [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    if {[lsort $placed] ne [lsort $derived]} {
      fail "pin shapes of [$inst getName] placed as $derived, the database gives $placed"
    }
  }
}

set candidates {}
set access_count 0
dict for {inst pins} $spare_pins {
  foreach iterm $pins {
    set accesses [access_points $inst $iterm]
    dict set candidates $iterm $accesses
    incr access_count [llength $accesses]
  }
}
puts "Accesses: $access_count"

# ============================================================================
# Routed shapes beside the spares
# ============================================================================

# Shapes on the layers of the access vias are binned on a 1 um grid, in the
# bins that the free spares cover
set bin 1000
set margin 200
set bins {}
foreach inst [dict keys $spare_pins] {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
      dict set bins "$bx $by" {}
    }
  }
}

proc add_shape {net layer x1 y1 x2 y2} {
  global bins bin checked_layers
  if {$layer ni $checked_layers} {
    return 0
  }
  set kept 0
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {[dict exists $bins "$bx $by"]} {
        dict lappend bins "$bx $by" [list $net $layer $x1 $y1 $x2 $y2]
        set kept 1
      }
    }
  }
  return $kept
}

set via_cache {}
proc via_layer_boxes {via} {
  global via_cache
  set key $via
  if {![dict exists $via_cache $key]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_cache $key $boxes
  }
  return [dict get $via_cache $key]
}

set shape_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [via_layer_boxes $via] {
            lassign $box layer x1 y1 x2 y2
            incr shape_count [add_shape $name $layer [expr {$x + $x1}] [expr {$y + $y1}] \
              [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        } else {
          incr shape_count [add_shape $name [[$sbox getTechLayer] getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[catch {wire_shapes $wire} shapes]} {
    fail "wire of net $name: $shapes"
  }
  foreach shape $shapes {
    set kept 0
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      foreach box [via_layer_boxes $via] {
        lassign $box layer x1 y1 x2 y2
        incr kept [add_shape $name $layer [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    } else {
      lassign $shape - layer x1 y1 x2 y2
      incr kept [add_shape $name [$layer getName] $x1 $y1 $x2 $y2]
    }
    if {$kept && [lindex $shape 0] ne "patch" && [catch {check_shape $wire $shape} message]} {
      fail $message
    }
    incr shape_count $kept
  }
}
puts "Routed shapes beside the spares: $shape_count"

# ============================================================================
# Blocked pins
# ============================================================================

# A point is blocked when a shape of another net lies closer to one of the
# via's boxes than the minimum spacing of the box's layer. A pin whose every
# point is blocked cannot be reached with the other wires held, because pins
# without a net, or on a tie, reserve no access when the design is routed.
# The nets on the spare's own pins do not count, since the change rewires
# those pins and routes these nets again.
proc blockers {own boxes} {
  global bins bin
  set found {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2 spacing
    for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
      for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
        if {![dict exists $bins "$bx $by"]} {
          fail "box $box of an access lies outside the binned area"
        }
        foreach shape [dict get $bins "$bx $by"] {
          lassign $shape net shape_layer sx1 sy1 sx2 sy2
          if {$shape_layer ne $layer || $net in $own} {
            continue
          }
          if {[gap_squared [list $x1 $y1 $x2 $y2] [list $sx1 $sy1 $sx2 $sy2]] < $spacing * $spacing} {
            dict set found "$net ($layer)" 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set blocked {}
set blocked_pins {}
dict for {iterm accesses} $candidates {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  set own {}
  foreach spare_pin [dict get $spare_pins $inst] {
    if {[$spare_pin getNet] ne "NULL"} {
      lappend own [[$spare_pin getNet] getName]
    }
  }
  if {[llength $accesses] == 0} {
    dict set blocked $inst 1
    lappend blocked_pins [list [$inst getName] $pin "no access point on the routing tracks"]
    continue
  }
  set covering {}
  set open 0
  foreach boxes $accesses {
    set nets [blockers $own $boxes]
    if {[llength $nets] == 0} {
      set open 1
      break
    }
    foreach net $nets {
      dict set covering $net 1
    }
  }
  if {!$open} {
    dict set blocked $inst 1
    lappend blocked_pins [list [$inst getName] $pin \
      "[llength $accesses] accesses, each under [join [lsort [dict keys $covering]] {, }]"]
  }
}
set blocked_pins [lsort -dictionary -index 0 [lsort -dictionary -index 1 $blocked_pins]]

set file [open $blocked_list w]
puts $file "# Spares whose pins the router cannot reach on [file tail $database], with every"
puts $file "# other wire held"
puts $file "# spare                 pin   reason"
foreach line $blocked_pins {
  puts $file [format "%-23s %-5s %s" {*}$line]
}
close $file

# ============================================================================
# Reach of the usable spares
# ============================================================================

# The change stage takes a spare within eco_reach of its aim. Every register
# and logic cell must keep a usable spare of each kind within that distance.
# The clock network stays as it is in a metal-only change and is left out.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]] ||
      [regexp {^(clkbuf|clkload|clk_|spare_)} $name]} {
    continue
  }
  lappend cells $name {*}[centre $inst]
}
if {[llength $cells] == 0} {
  fail "no register or logic cell in $database"
}

# Worst distance of a cell to its nearest spare of a list, as
# {distance cell spare}
proc worst_reach {cells spares} {
  set worst {-1 - -}
  foreach {name x y} $cells {
    set best -1
    foreach {spare sx sy} $spares {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $spare
      }
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $name $nearest]
    }
  }
  return $worst
}

set reach [expr {round($eco_reach * $dbu)}]
set failures {}
set worst_all {-1 - - -}
puts ""
puts [format "%-7s %7s %7s %8s %7s %10s  %s" Kind Free "In use" Blocked Usable "Reach um" "Farthest cell"]
foreach {kind master count tie} $spare_kinds {
  set usable {}
  set free_count 0
  set blocked_count 0
  if {[dict exists $spares $kind]} {
    foreach inst [dict get $spares $kind] {
      incr free_count
      if {[dict exists $blocked $inst]} {
        incr blocked_count
        continue
      }
      lappend usable [$inst getName] {*}[centre $inst]
    }
  }
  set used_count [expr {[dict exists $in_use $kind] ? [llength [dict get $in_use $kind]] : 0}]
  if {[llength $usable] == 0} {
    puts [format "%-7s %7d %7d %8d %7d %10s  %s" $kind $free_count $used_count $blocked_count 0 - -]
    lappend failures "no usable spare $kind is left"
    continue
  }
  lassign [worst_reach $cells $usable] distance cell spare
  puts [format "%-7s %7d %7d %8d %7d %10.1f  %s" $kind $free_count $used_count $blocked_count \
    [expr {[llength $usable] / 3}] [expr {$distance / double($dbu)}] $cell]
  if {$distance > $reach} {
    set place [centre [$block findInst $cell]]
    lappend failures [format "%s at (%.1f, %.1f) lies %.1f um from the nearest usable %s (%s), beyond eco_reach %.1f um" \
      $cell [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
      [expr {$distance / double($dbu)}] $kind $spare $eco_reach]
  }
  if {$distance > [lindex $worst_all 0]} {
    set worst_all [list $distance $kind $cell $spare]
  }
}

puts ""
if {[llength $blocked_pins] == 0} {
  puts "Blocked pins: none"
} else {
  puts "Blocked pins:"
  foreach line $blocked_pins {
    puts [format "  %-23s %-5s %s" {*}$line]
  }
}
puts "Blocked spares written to $blocked_list"

set free_total [llength [dict keys $spare_pins]]
set usable_total [expr {$free_total - [dict size $blocked]}]
if {[llength $failures]} {
  foreach failure $failures {
    puts "SPARE ACCESS FAIL: $failure"
  }
  exit 1
}
lassign $worst_all distance kind cell
puts [format "SPARE ACCESS PASS: %d free spares, %d pins, %d blocked on %d pins, %d usable;\
  every cell within %.1f um of a usable spare of each kind (worst %.1f um, %s)" \
  $free_total $pin_count [dict size $blocked] [llength $blocked_pins] $usable_total \
  $eco_reach [expr {$distance / double($dbu)}] $kind]

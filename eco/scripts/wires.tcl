# ============================================================================
# wires.tcl
# Shapes of routed wires, decoded from their opcodes
# ============================================================================

# Shapes of a wire, decoded from its opcodes as dbWireShapeItr does, each one
# {segment LAYER X1 Y1 X2 Y2 ID}, {patch LAYER X1 Y1 X2 Y2 ID} or
# {via VIA X Y ID}, where ID is the opcode index that dbWire::getShape takes
proc wire_shapes {wire} {
  set block  [$wire getBlock]
  set tech   [$block getTech]
  set count  [$wire length]
  set shapes {}
  set layer  NULL
  set half   0
  set has_width    0
  set points       0
  set prev_x       0
  set prev_y       0
  set prev_ext     0
  set has_prev_ext 0
  set index 0
  while {$index < $count} {
    set shape_id $index
    set opcode   [odb::dbWire_getOpcode $wire $index]
    set operand  [odb::dbWire_getData $wire $index]
    incr index
    set code [expr {$opcode & 0x1f}]
    switch $code {
      0 {
        # Path
        set layer  [odb::dbTechLayer_getTechLayer $tech $operand]
        set points 0
        set half   [expr {[$layer getWidth] / 2}]
      }
      3 {
        # Non-default rule
        set owner [expr {$opcode & 0x80 ? $block : $tech}]
        set half  [expr {[rule_width $owner $operand] / 2}]
        set has_width 1
      }
      4 - 5 {
        # Point by x or y
        if {$code == 4} {
          set x $operand
          if {$points == 0} {
            set opcode [odb::dbWire_getOpcode $wire $index]
            set y      [odb::dbWire_getData $wire $index]
            incr index
          } else {
            set y $prev_y
          }
          set wrong_way VERTICAL
        } else {
          if {$points == 0} {
            error "wire of net [[$wire getNet] getName] starts on a y coordinate"
          }
          set x $prev_x
          set y $operand
          set wrong_way HORIZONTAL
        }
        set ext 0
        set has_ext [expr {($opcode & 0x80) != 0}]
        if {$has_ext} {
          set ext [odb::dbWire_getData $wire $index]
          incr index
        }
        if {[incr points] > 1} {
          set side $half
          if {!$has_width && [$layer getDirection] eq $wrong_way} {
            set side [expr {[$layer getWrongWayWidth] / 2}]
          }
          lappend shapes [list segment $layer {*}[segment_box $prev_x $prev_y $prev_ext \
            $has_prev_ext $x $y $ext $has_ext $side $half] $shape_id]
        }
        set prev_x $x
        set prev_y $y
        set prev_ext $ext
        set has_prev_ext $has_ext
      }
      6 {
        # Repeated point
        incr points
        if {$opcode & 0x80} {
          set prev_ext $operand
          set has_prev_ext 1
        } elseif {$has_prev_ext} {
          set prev_ext 0
          set has_prev_ext 0
        } else {
          if {$points > 1} {
            lappend shapes [list segment $layer {*}[segment_box $prev_x $prev_y $prev_ext \
              0 $prev_x $prev_y 0 0 $half $half] $shape_id]
          }
          set has_prev_ext 0
        }
      }
      7 - 8 {
        # Block or technology via
        if {$code == 7} {
          set via [odb::dbVia_getVia $block $operand]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $operand]
        }
        set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        if {!$has_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set prev_ext 0
        set has_prev_ext 0
        lappend shapes [list via $via $prev_x $prev_y $shape_id]
      }
      14 {
        # Patch
        set deltas [list $operand]
        for {set k 0} {$k < 3} {incr k} {
          lappend deltas [odb::dbWire_getData $wire $index]
          incr index
        }
        lassign $deltas x1 y1 x2 y2
        lappend shapes [list patch $layer [expr {$prev_x + $x1}] [expr {$prev_y + $y1}] \
          [expr {$prev_x + $x2}] [expr {$prev_y + $y2}] $shape_id]
      }
      9 - 10 - 11 - 12 - 15 - 16 - 17 {
        # Pins, operands, properties and colours
      }
      default {
        # Junctions, shorts and virtual wires are not written by the router
        error "wire of net [[$wire getNet] getName] has opcode $code, which is not decoded here"
      }
    }
  }
  return $shapes
}

# Width of a non-default layer rule by its id. Tcl cannot call the lookup by
# id, so the rules are listed once.
proc rule_width {owner id} {
  global rule_widths
  if {![info exists rule_widths($owner)]} {
    set rule_widths($owner) {}
    set layers [[[$owner getDataBase] getTech] getLayers]
    foreach rule [$owner getNonDefaultRules] {
      foreach layer $layers {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          dict set rule_widths($owner) [$layer_rule getId] [$layer_rule getWidth]
        }
      }
    }
  }
  return [dict get $rule_widths($owner) $id]
}

# Box of a path segment, as dbShape::setSegment draws it
proc segment_box {x0 y0 ext0 has_ext0 x1 y1 ext1 has_ext1 side default_ext} {
  set end0 [expr {$has_ext0 ? $ext0 : $default_ext}]
  set end1 [expr {$has_ext1 ? $ext1 : $default_ext}]
  if {$x0 == $x1 && $y0 == $y1} {
    return [list [expr {$x1 - $side}] [expr {$y1 - $side}] [expr {$x1 + $side}] [expr {$y1 + $side}]]
  }
  if {$x0 == $x1} {
    if {$y1 > $y0} {
      return [list [expr {$x1 - $side}] [expr {$y0 - $end0}] [expr {$x1 + $side}] [expr {$y1 + $end1}]]
    }
    return [list [expr {$x1 - $side}] [expr {$y1 - $end1}] [expr {$x1 + $side}] [expr {$y0 + $end0}]]
  }
  if {$y0 == $y1} {
    if {$x1 > $x0} {
      return [list [expr {$x0 - $end0}] [expr {$y1 - $side}] [expr {$x1 + $end1}] [expr {$y1 + $side}]]
    }
    return [list [expr {$x1 - $end1}] [expr {$y1 - $side}] [expr {$x0 + $end0}] [expr {$y1 + $side}]]
  }
  error "diagonal segment from ($x0 $y0) to ($x1 $y1)"
}

# Fails where a decoded segment or via differs from the shape that
# dbWire::getShape gives for the same opcode
proc check_shape {wire shape} {
  set reference [odb::dbWire_getShape $wire [lindex $shape end]]
  set box [list [$reference xMin] [$reference yMin] [$reference xMax] [$reference yMax]]
  if {[lindex $shape 0] eq "via"} {
    lassign $shape - via x y
    set bbox [$via getBBox]
    set expected [list [expr {$x + [$bbox xMin]}] [expr {$y + [$bbox yMin]}] \
      [expr {$x + [$bbox xMax]}] [expr {$y + [$bbox yMax]}]]
  } else {
    set expected [lrange $shape 2 5]
  }
  if {$box ne $expected} {
    error "net [[$wire getNet] getName]: shape $expected decoded at opcode\
      [lindex $shape end], dbWire gives $box"
  }
}

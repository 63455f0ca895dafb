# ============================================================================
# spares.tcl
# Spare cell clusters beside the placed logic
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Standard cells that a change could need a spare beside
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] ||
        [is_spare $inst]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Cluster sites
# ============================================================================

# Greedy cover of the occupied bins: each site is the bin centre that covers
# the most bins not yet covered within spare_cover. The margin up to
# spare_reach leaves room for the bins' size and for legalisation.
set bin [expr {round($spare_bin * $dbu)}]
set occupied {}
foreach inst [logic_cells] {
  lassign [centre $inst] x y
  dict set occupied [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
}

# The scan ports get their buffers and gates, and scan_en its buffer tree,
# only when the chains are stitched. The first site stands at the middle of
# their pins, just inside the core.
set core [$block getCoreArea]
set scan_x {}
set scan_y {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lappend scan_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    lappend scan_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
  }
}
set scan_site [list \
  [expr {[tcl::mathop::+ {*}$scan_x] / [llength $scan_x] / $bin}] \
  [expr {[tcl::mathop::+ {*}$scan_y] / [llength $scan_y] / $bin}]]
dict set occupied $scan_site 1
set bins [lsort -dictionary [dict keys $occupied]]

set steps [expr {int($spare_cover / $spare_bin)}]
set covers {}
foreach site $bins {
  lassign $site sx sy
  set reached {}
  for {set dx -$steps} {$dx <= $steps} {incr dx} {
    set rest [expr {$steps - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
      set key [list [expr {$sx + $dx}] [expr {$sy + $dy}]]
      if {[dict exists $occupied $key]} {
        lappend reached $key
      }
    }
  }
  dict set covers $site $reached
}

set uncovered $occupied
set sites [list $scan_site]
foreach key [dict get $covers $scan_site] {
  dict unset uncovered $key
}
while {[dict size $uncovered]} {
  set best {}
  set best_count 0
  foreach site $bins {
    set count 0
    foreach key [dict get $covers $site] {
      if {[dict exists $uncovered $key]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $site
      set best_count $count
    }
  }
  foreach key [dict get $covers $best] {
    dict unset uncovered $key
  }
  lappend sites $best
}
puts "Spare clusters: [llength $sites] over [llength $bins] occupied bins of $spare_bin um"

# ============================================================================
# Cells
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]

# Registers that a spare flop can take its clock net from
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

proc nearest_clock {x y registers} {
  set best NULL
  set best_distance -1
  foreach inst $registers {
    lassign [centre $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm CLK] getNet]
}

proc new_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "library has no $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells of a cluster stand in rows of up to spare_row_width around the site,
# and detailed placement legalises them with the rest
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width  [expr {round($spare_row_width * $dbu)}]

set kept {}
set cluster 0
set spare_count 0
set spare_area 0.0
foreach site $sites {
  lassign $site sx sy
  set x0 [expr {$sx * $bin + $bin / 2 - $row_width / 2}]
  set y  [expr {$sy * $bin + $bin / 2 - $row_height}]
  set x  $x0
  set prefix [format spare_%02d $cluster]

  set ties {}
  foreach {tie master} $spare_ties {
    set inst [new_cell ${prefix}_tie_$tie $master $x $y]
    set net [odb::dbNet_create $block ${prefix}_$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend kept $inst
    dict set ties $tie $net
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  foreach {kind master count tie} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell ${prefix}_${kind}_$index $master $x $y]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$x - $x0 > $row_width} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      incr spare_count
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * \
        [[$inst getMaster] getHeight] / double($dbu * $dbu)}]

      # A spare flop is a scan flop with its data tied, stitched and clocked
      # like any other, so that a change connects only its D pin and loads
      if {$kind eq "flop"} {
        [$inst findITerm D] connect [dict get $ties $tie]
        [$inst findITerm SE] connect $scan_enable
        lassign [centre $inst] cx cy
        [$inst findITerm CLK] connect [nearest_clock $cx $cy $registers]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
      lappend kept $inst
    }
  }
  lappend kept {*}[dict values $ties]
  incr cluster
}

# global_connect passes over dont_touch cells, so the supplies come first
connect_supplies
foreach object $kept {
  $object setDoNotTouch 1
}
puts [format "Spare cells: %d in %d clusters, %.1f um2" $spare_count $cluster $spare_area]

# ============================================================================
# spare_report.tcl
# Spare cells of the final database: clusters, reach, power
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] .. flow scripts reports.tcl]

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
if {[catch {load_parasitics $database spare_report} source]} {
  puts "FAIL  $source"
  exit 1
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Clusters
# ============================================================================

# The clock network (tree buffers, detours, padding and gates) is frozen in a
# metal-only change, so the reach is taken over registers and logic cells
proc clock_cell {inst} {
  set name [$inst getName]
  return [expr {[regexp {^(clkbuf|clkload|clk_)} $name] ||
                [string match ICG* [[$inst getMaster] getName]]}]
}

set clusters {}
set kinds {}
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [clock_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $x $y]
    dict incr kinds $kind
    continue
  }
  lappend points [$inst getName] $x $y
}
if {[dict size $clusters] == 0} {
  puts "FAIL  no spare cells in $database"
  exit 1
}

# The farthest member of a cluster from a point, from the extremes of x + y
# and x - y over its members
set extremes {}
dict for {cluster members} $clusters {
  set sums {}
  set differences {}
  foreach member $members {
    lassign $member x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  dict set extremes $cluster [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
set worst -1
set beyond {}
foreach {name x y} $points {
  set nearest -1
  dict for {cluster extreme} $extremes {
    lassign $extreme low_sum high_sum low_difference high_difference
    set distance [expr {max($x + $y - $low_sum, $high_sum - $x - $y,
                            $x - $y - $low_difference, $high_difference - $x + $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $spare_reach * $dbu} {
    lappend beyond [list [expr {$nearest / double($dbu)}] $name]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
    set worst_cluster $nearest_cluster
    set worst_place [list $x $y]
  }
}

puts "Spare cells of [file tail $database]\n"
puts [format "Clusters        %d" [dict size $clusters]]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "  %-8s %5d" $kind [dict get $kinds $kind]]
}
puts [format "Reach           %.1f um over %d registers and logic cells, the clock network aside" \
  [expr {$worst / double($dbu)}] [expr {[llength $points] / 3}]]
puts [format "Farthest cell   %s at (%.1f, %.1f), cluster %s" $worst_cell \
  [expr {[lindex $worst_place 0] / double($dbu)}] [expr {[lindex $worst_place 1] / double($dbu)}] $worst_cluster]
puts [format "Over %.0f um      %d cells" $spare_reach [llength $beyond]]
foreach entry [lsort -real -decreasing -index 0 $beyond] {
  puts [format "  %6.1f um  %s" {*}$entry]
}

# Cluster centres, for the integration notes
puts "\nCluster  Centre x  Centre y  Cells"
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  puts [format "%-8s %8.1f  %8.1f  %5d" $cluster [expr {$sum_x / [llength $members] / double($dbu)}] \
    [expr {$sum_y / [llength $members] / double($dbu)}] [llength $members]]
}

# ============================================================================
# Power at TT
# ============================================================================

# Only the clock toggles at a spare, whose inputs are tied: the flops take
# clock pin power, and every spare leaks. The gated clocks run on every cycle.
set_power_activity -input -activity 0
set gate_outputs [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "direction == output"]
set_power_activity -pins $gate_outputs -activity 2 -duty 0.5

set totals [dict create gates {0.0 0.0} flops {0.0 0.0} ties {0.0 0.0}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind]} {
    continue
  }
  set group [expr {$kind eq "flop" ? "flops" : ($kind eq "tie" ? "ties" : "gates")}]
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
  lassign [dict get $totals $group] dynamic leak
  dict set totals $group [list [expr {$dynamic + $internal + $switching}] [expr {$leak + $leakage}]]
}
puts "\nPower of the spares at TT, clock running\n"
puts [format "%-8s %14s %14s" Group "Dynamic (uW)" "Leakage (uW)"]
dict for {group figures} $totals {
  lassign $figures dynamic leak
  puts [format "%-8s %14.3f %14.3f" $group [expr {$dynamic * 1e6}] [expr {$leak * 1e6}]]
}

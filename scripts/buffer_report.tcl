# ============================================================================
# buffer_report.tcl
# Hold buffers by path class, clock buffers by role
# ============================================================================

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
if {![file exists $database]} {
  puts "buffer_report: no $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# ============================================================================
# Netlist walks
# ============================================================================

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) ||
        ($direction eq "input" && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins and ports that a net reaches through buffers
proc loads_below {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [pin_net $inst output]
      if {[is_buffer $inst] && $output ne "NULL"} {
        lappend pending $output
      } else {
        lappend loads [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list [$bterm getName] port port]
    }
  }
  return $loads
}

# The cell or port that drives a net, through buffers
proc source_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] port port]
      }
      return {none none none}
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [pin_net $inst input]
      continue
    }
    return [list [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]]
  }
}

# ============================================================================
# Classes
# ============================================================================

proc is_register {master} {
  return [string match SDFH* $master]
}

# A shift path runs from a register to the next through its QN inverter, as
# in the window and the guidance pipeline
proc classify {source load} {
  global sram_master
  lassign $source - - source_master
  lassign $load load_name load_pin load_master
  if {$load_master eq "fakeram7_256x256"} {
    return [expr {[string match wd_in* $load_pin] ? "SRAM write data" : "SRAM address and control"}]
  }
  if {$load_master eq "port"} {
    return "output ports"
  }
  if {$load_pin eq "SI" && [string match spare_* $load_name]} {
    return "scan links into spare flops"
  }
  if {$load_pin eq "SI"} {
    return "scan links"
  }
  if {$source_master eq "port"} {
    return "stream and control inputs"
  }
  if {[is_register $source_master] && [string match INV* $load_master]} {
    return "register to register shift paths"
  }
  if {[is_register $source_master] && [is_register $load_master]} {
    return "register to register, direct"
  }
  return "logic paths"
}

set buffer_classes {}
set endpoint_classes {}
set buffer_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffer_count
  set source [source_of [pin_net $inst input]]
  set classes {}
  foreach load [loads_below [pin_net $inst output]] {
    set class [classify $source $load]
    lappend classes $class
    dict set endpoint_classes [lindex $load 0]/[lindex $load 1] $class
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "shared by several classes"}]
  dict incr buffer_classes $class
}

set endpoint_counts {}
dict for {endpoint class} $endpoint_classes {
  dict incr endpoint_counts $class
}

# ============================================================================
# Table
# ============================================================================

puts "Hold buffers of [file tail $database] by the class of the paths they sit on\n"
puts [format "%-36s %8s %10s" Class Buffers Endpoints]
set names [lsort -unique [concat [dict keys $buffer_classes] [dict keys $endpoint_counts]]]
foreach class $names {
  puts [format "%-36s %8d %10d" $class \
    [expr {[dict exists $buffer_classes $class] ? [dict get $buffer_classes $class] : 0}] \
    [expr {[dict exists $endpoint_counts $class] ? [dict get $endpoint_counts $class] : 0}]]
}
puts [format "%-36s %8d %10d" Total $buffer_count [dict size $endpoint_classes]]

set masters {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
puts "\nHold buffer cells: $masters"

# ============================================================================
# Clock tree cells
# ============================================================================

# Names given by the tree builder and by the flow's own clock tree steps
set roles {
  clkbuf*      "builder's tree"
  clk_port*    "port buffer"
  clk_trunk*   "trunk"
  clk_detour*  "detours"
  clk_delay*   "balance padding"
  clk_sram*    "SRAM clock pins"
}
set role_counts {}
set role_masters {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  foreach {pattern role} $roles {
    if {[string match $pattern [$inst getName]]} {
      dict incr role_counts $role
      dict set role_masters [[$inst getMaster] getName] 1
      break
    }
  }
}
puts "\nClock tree buffers by role\n"
set total 0
foreach {pattern role} $roles {
  set count [expr {[dict exists $role_counts $role] ? [dict get $role_counts $role] : 0}]
  puts [format "%-36s %8d" $role $count]
  incr total $count
}
puts [format "%-36s %8d" Total $total]
puts "Clock tree buffer cells: [dict keys $role_masters]"

# ============================================================================
# Spare cells
# ============================================================================

set spare_kinds {}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_} [$inst getName] -> cluster kind]} {
    dict incr spare_kinds "$kind [[$inst getMaster] getName]"
    dict set clusters $cluster 1
  }
}
puts "\nSpare cells by kind, in [dict size $clusters] clusters\n"
set total 0
foreach key [lsort [dict keys $spare_kinds]] {
  lassign $key kind master
  puts [format "%-8s %-24s %8d" $kind $master [dict get $spare_kinds $key]]
  incr total [dict get $spare_kinds $key]
}
puts [format "%-33s %8d" Total $total]

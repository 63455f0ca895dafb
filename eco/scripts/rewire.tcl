# ============================================================================
# rewire.tcl
# Rewire spare cells of the released database for a change
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]

set eco_build [file normalize $::env(ECO_BUILD)]
set cones     [file normalize $::env(ECO_CONES)]
if {[info exists ::env(ECO_REACH)]} {
  set eco_reach $::env(ECO_REACH)
}

read_db $flow_build/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Mapped cones
# ============================================================================

set records [exec python3 -c {
import json
import sys

cones = json.load(open(sys.argv[1]))
for name in cones["changed"]:
    print("changed", name)
for register in cones["new"]:
    print("new", register["name"], register["clock"])
for gate in cones["gates"]:
    pins = " ".join(f"{pin} {net}" for pin, net in gate["pins"].items())
    print("gate", gate["name"], gate["kind"], gate["master"], pins)
for net, source in cones["inputs"].items():
    for kind in ("register", "port", "constant"):
        if kind in source:
            print("input", net, kind, source[kind], source.get("pin", "-"))
for register, net in cones["outputs"].items():
    print("output", register, net)
} $cones]

set changed {}
set new_registers {}
set gates {}
set inputs {}
set outputs {}
foreach record [split $records \n] {
  set fields [lassign $record what]
  switch -- $what {
    changed { lappend changed [lindex $fields 0] }
    new     { dict set new_registers [lindex $fields 0] [lindex $fields 1] }
    gate    { dict set gates [lindex $fields 0] [lrange $fields 1 end] }
    input   { dict set inputs [lindex $fields 0] [lrange $fields 1 end] }
    output  { dict set outputs [lindex $fields 0] [lindex $fields 1] }
    default { error "unparsed cone record: $record" }
  }
}
puts "Change: [llength $changed] changed registers, [dict size $new_registers] new,\
  [dict size $gates] gates"

# ============================================================================
# Database lookups
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - \
    ([driver_of $net] ne "NULL")}]
}

# Registers by their RTL bit name, which the instance carries ahead of the
# cell type that synthesis appended
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "register $name is not in the database"
  }
  return [dict get $registers $name]
}

# The clock gate that a clock pin hangs below, through the tree's buffers
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return clk
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regexp {^(u_gate_[a-z]+)} [$inst getName] -> gate
      return $gate
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      error "clock path of [[$iterm getInst] getName] ends at [$inst getName]"
    }
  }
}

# Spares with a pin that the router cannot reach under the held wires, as
# the access check of this database lists them, are passed over
set pass_over {}
set file [open $::env(ECO_BLOCKED)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(spare_\S+)\s+\S+\s+\S} $line -> name]} {
    error "unparsed line of $::env(ECO_BLOCKED): $line"
  }
  if {[$block findInst $name] eq "NULL"} {
    error "spare $name of $::env(ECO_BLOCKED) is not in the database"
  }
  if {$name ni $pass_over} {
    lappend pass_over $name
  }
}
close $file
puts "Spares passed over: $pass_over"

# Free spares by kind, with their places
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind eq "tie" || [$inst getName] in $pass_over} {
    continue
  }
  if {$kind eq "flop"} {
    set used [regexp {^spare_[0-9]+_data$} [[[$inst findITerm D] getNet] getName]]
    set used [expr {!$used}]
  } else {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

proc tie_net {inst value} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  set name [expr {$value ? "${cluster}_high" : "${cluster}_low"}]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no tie net $name"
  }
  return $net
}

# Nearest cluster's low tie, for the inputs of freed gates
proc nearest_low_tie {inst} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance -1
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^spare_[0-9]+_low$} [$net getName]]} {
      continue
    }
    lassign [centre [[driver_of $net] getInst]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ============================================================================
# Places
# ============================================================================

# Each gate aims at the mean place of the registers and ports that its cone
# reads and feeds, and takes the nearest free spare of its kind
proc terminal_place {source} {
  global new_registers
  lassign $source kind name pin
  if {$kind eq "register" && [dict exists $new_registers $name]} {
    return {}
  }
  if {$kind eq "register"} {
    return [centre [register $name]]
  }
  if {$kind eq "port"} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

set places {}
dict for {net source} $inputs {
  set place [terminal_place $source]
  if {[llength $place]} {
    lappend places $place
  }
}
foreach name $changed {
  lappend places [centre [register $name]]
}
set sum_x 0
set sum_y 0
foreach place $places {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set cone_centre [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]

# Terminals of each gate: the sources it reads and the registers it drives
set aims {}
dict for {name gate} $gates {
  set terminals {}
  foreach {pin net} [lrange $gate 2 end] {
    if {[dict exists $inputs $net]} {
      set place [terminal_place [dict get $inputs $net]]
      if {[llength $place]} {
        lappend terminals $place
      }
    }
    dict for {register output} $outputs {
      if {$output eq $net && ![dict exists $new_registers $register]} {
        lappend terminals [centre [register $register]]
      }
    }
  }
  if {[llength $terminals] == 0} {
    set terminals [list $cone_centre]
  }
  set sum_x 0
  set sum_y 0
  foreach place $terminals {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  dict set aims $name [list [expr {$sum_x / [llength $terminals]}] [expr {$sum_y / [llength $terminals]}]]
}

proc take_spare {kind aim what {clock ""}} {
  global free eco_reach dbu
  lassign $aim x y
  if {![dict exists $free $kind]} {
    error [format "no free spare %s left for %s near (%.1f, %.1f)" $kind $what \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set best -1
  set best_distance -1
  set index 0
  foreach inst [dict get $free $kind] {
    if {$clock ne "" && [clock_gate_of [$inst findITerm CLK]] ne $clock} {
      incr index
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set reach [expr {round($eco_reach * $dbu)}]
  if {$best < 0 || $best_distance > $reach} {
    set nearest [expr {$best < 0 ? "none" : [format "%.1f um" [expr {$best_distance / double($dbu)}]]}]
    error [format "no free spare %s%s within %.1f um of (%.1f, %.1f) for %s, nearest %s" \
      $kind [expr {$clock eq "" ? "" : " on $clock"}] $eco_reach \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $what $nearest]
  }
  set inst [lindex [dict get $free $kind] $best]
  dict set free $kind [lreplace [dict get $free $kind] $best $best]
  return [list $inst [expr {$best_distance / double($dbu)}]]
}

# ============================================================================
# Spares for the gates and new registers
# ============================================================================

set spare_of {}
set distances {}
foreach name [lsort -dictionary [dict keys $gates]] {
  set kind [lindex [dict get $gates $name] 0]
  lassign [take_spare $kind [dict get $aims $name] "gate $name"] inst distance
  dict set spare_of $name $inst
  lappend distances $distance
  puts [format "%-10s %-6s on %-22s %5.1f um from its aim" $name $kind [$inst getName] $distance]
}

dict for {name clock} $new_registers {
  set aim $cone_centre
  foreach {gate_name gate} $gates {
    foreach {pin net} [lrange $gate 2 end] {
      if {$net eq [dict get $outputs $name]} {
        set aim [centre [dict get $spare_of $gate_name]]
      }
    }
  }
  lassign [take_spare flop $aim "register $name" $clock] inst distance
  dict set spare_of $name $inst
  puts [format "%-30s on %-22s %5.1f um, clocked below %s" $name [$inst getName] $distance $clock]
}

# ============================================================================
# Rewiring
# ============================================================================

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(high|low|data)$} [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Cone nets that the gates drive
set net_of {}
dict for {name gate} $gates {
  set master [[dict get $spare_of $name] getMaster]
  foreach {pin net} [lrange $gate 2 end] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "[$master getName] has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set eco_net [odb::dbNet_create $block eco_$net]
      if {$eco_net eq "NULL"} {
        error "net eco_$net exists already"
      }
      dict set net_of $net $eco_net
    }
  }
}

# Cone inputs that the database already carries
dict for {net source} $inputs {
  lassign $source kind name pin
  switch -- $kind {
    register {
      set inst [expr {[dict exists $spare_of $name] ? [dict get $spare_of $name] : [register $name]}]
      set db_net [[$inst findITerm $pin] getNet]
      if {$db_net eq "NULL"} {
        error "$pin of [$inst getName] has no net"
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      # The net behind the port buffer
      set db_net [$bterm getNet]
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set db_net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    constant {
      set db_net $name
    }
  }
  dict set net_of $net $db_net
}

# Gate pins. A used spare keeps its dont_touch once it is rewired.
dict for {name gate} $gates {
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  foreach {pin net} [lrange $gate 2 end] {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set target [dict get $net_of $net]
    if {$target in {0 1}} {
      set target [tie_net $inst $target]
    }
    $iterm connect $target
    touch $target
  }
  $inst setDoNotTouch 1
}

# D pins of the changed and new registers
set freed_nets {}
dict for {name net} $outputs {
  set inst [expr {[dict exists $spare_of $name] ? [dict get $spare_of $name] : [register $name]}]
  set d [$inst findITerm D]
  set old [$d getNet]
  touch $old
  $d disconnect
  $d connect [dict get $net_of $net]
  touch [dict get $net_of $net]
  if {![string match spare_* [$inst getName]]} {
    lappend freed_nets $old
  }
}

# Logic that now drives nothing gets its inputs tied, back to the registers
set freed 0
set freed_cells {}
while {[llength $freed_nets]} {
  set freed_nets [lassign $freed_nets net]
  if {[load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  $driver disconnect
  odb::dbNet_destroy $net
  set tie [nearest_low_tie $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [$iterm getNet]
    touch $input
    $iterm disconnect
    $iterm connect $tie
    touch $tie
    lappend freed_nets $input
  }
  incr freed
  lappend freed_cells [string map {\\ {}} [$inst getName]]
  puts "Freed [$inst getName] ($master), inputs tied to [$tie getName]"
}

foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(high|low|data)$} [$net getName]]} {
    if {[load_count $net] == 0} {
      error "tie net [$net getName] has no load left"
    }
    $net setDoNotTouch 1
  }
}

# ============================================================================
# Results
# ============================================================================

set changed_nets {}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    lappend changed_nets $name
  }
}

file mkdir $eco_build
write_db $eco_build/6_eco_netlist.odb
set file [open $eco_build/eco_nets.txt w]
puts $file [join $changed_nets \n]
close $file

# Cells and nets of the change, for the unit picture
set file [open $eco_build/eco_changes.txt w]
foreach inst [dict values $spare_of] {
  puts $file "cell [string map {\\ {}} [$inst getName]]"
}
foreach name $freed_cells {
  puts $file "cell $name"
}
foreach name $changed_nets {
  puts $file "net [string map {\\ {}} $name]"
}
close $file

set kinds {}
dict for {name gate} $gates {
  dict incr kinds [lindex $gate 0]
}
puts "Spares used: $kinds, flops [dict size $new_registers]"
puts "Freed gates tied: $freed"
puts "Nets to route: [llength $changed_nets], written to $eco_build/eco_nets.txt"

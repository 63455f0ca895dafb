# ============================================================================
# clock_tree_check.tcl
# Clock insertion delay and skew check at SS
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] .. flow scripts reports.tcl]
source [file join [file dirname [info script]] .. flow scripts clock_tree.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_build/6_final.odb"}]

# Limits of the specification, tightened by the environment for a test
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]

set_thread_count $thread_count
suppress_message STA 1212
read_libraries
read_db $database
set_parasitics

set ::clock_tree_built 1
read_sdc $flow_sdc

# Extracted parasitics on a routed database, estimates on a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# extract_parasitics alone leaves the timer without wires: its result reaches
# OpenSTA only through a SPEF read back
if {$routed} {
  set spef_dir [file join [file dirname $flow_build] scripts clock_tree]
  file mkdir $spef_dir
  set spef [file join $spef_dir [file rootname [file tail $database]].spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set source "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated"
}

# A driver without parasitics would make the tree look faster than it is.
# Outputs that drive nothing (the tree's dummy loads, unread SRAM bits) have
# no wire and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation - listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
  puts "FAIL  the parasitic annotation report was not understood:\n$annotation"
  exit 1
}
set unannotated {}
set seen 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line - name]} {
    continue
  }
  incr seen
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL  unannotated driver $name not found in the design"
    exit 1
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend unannotated $name
  }
}
if {$seen != $listed + $partial} {
  puts "FAIL  the annotation report lists $seen drivers and counts [expr {$listed + $partial}]"
  exit 1
}
if {[llength $unannotated] + $partial > 0} {
  puts "FAIL  [llength $unannotated] loaded drivers without parasitics, $partial partially annotated:"
  puts "  [lrange $unannotated 0 9]"
  exit 1
}
puts "Parasitics on every loaded driver ($listed unloaded outputs without a wire)\n"

puts "Clock tree of [file tail $database] at SS, $source parasitics\n"
lassign [clock_summary] insertion skew
puts ""

# Branches: the clock gates and the root of the free-running registers
set sram_master fakeram7_256x256
set heads {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clkbuf_0_clk_regs* [$inst getName]]} {
    lappend heads $inst
  }
}
if {![llength $heads]} {
  puts "FAIL  no clock gate or register root found"
  exit 1
}
# The arrivals come from the annotated parasitics, so the flow's own
# branch_summary, which estimates them again, is not used here
set arrivals {}
dict for {pin arrival} [clock_arrivals] {
  dict set arrivals [sta::sta_to_db_pin $pin] $arrival
}
puts [format "%-28s %6s %9s %9s" Branch Sinks Earliest Latest]
foreach head $heads {
  set times {}
  foreach iterm [sinks_below [output_net $head]] {
    if {[dict exists $arrivals $iterm]} {
      lappend times [dict get $arrivals $iterm]
    }
  }
  if {![llength $times]} {
    puts "FAIL  no clock arrival below [$head getName]"
    exit 1
  }
  puts [format "%-28s %6d %9.1f %9.1f" [$head getName] [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts ""
puts [format "Insertion delay  %6.1f ps, limit %6.1f ps" $insertion $insertion_limit]
puts [format "Skew             %6.1f ps, limit %6.1f ps" $skew $skew_limit]

set failed 0
if {$insertion > $insertion_limit} {
  puts "FAIL  insertion delay over its limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "FAIL  skew over its limit"
  set failed 1
}
if {!$failed} {
  puts "PASS"
}
exit $failed

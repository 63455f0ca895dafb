# ============================================================================
# clock_tree_check.tcl
# Clock insertion delay and skew check at SS
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts settings.tcl]
source [file join [file dirname [info script]] .. flow scripts reports.tcl]
source [file join [file dirname [info script]] .. flow scripts clock_tree.tcl]
source [file join [file dirname [info script]] grade.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_build/6_final.odb"}]

# The specification allows 350 ps of insertion delay. The block keeps 30 ps
# of it for the chip's tree, which reaches the six clk pins at slightly
# different times. The environment tightens the limits for a test.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 320.0}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]

# Lead of the stream input registers on the other port registers, which
# make sets from the grade's LEAD_TARGET_PS
set lead_target    [grade_figure clock_tree_check LEAD_TARGET]
set lead_tolerance 10.0

set_thread_count $thread_count
suppress_message STA 1212
read_libraries
read_db $database
set_parasitics

set ::clock_tree_built 1
read_sdc $flow_sdc
set period [grade_period clock_tree_check]

if {[catch {load_parasitics $database clock_tree} source]} {
  puts "FAIL  $source"
  exit 1
}

puts [format "Clock tree of %s at SS, %s parasitics, clk at %.0f ps\n" [file tail $database] $source $period]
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

# ============================================================================
# Stream input registers
# ============================================================================

# The input registers are clocked ahead of the other port registers by the
# specification's lead, so that the neighbour's output may change right
# after the clock edge
if {[catch {port_register_lead $arrivals} lead_figures]} {
  puts "FAIL  $lead_figures"
  exit 1
}
lassign $lead_figures lead reference input_times other_times
puts [format "Stream input registers  %4d, %6.1f to %6.1f ps" [llength $input_times] \
  [tcl::mathfunc::min {*}$input_times] [tcl::mathfunc::max {*}$input_times]]
puts [format "Other port registers    %4d, mean %6.1f ps" [llength $other_times] $reference]
puts ""

puts [format "Insertion delay  %6.1f ps, limit %6.1f ps" $insertion $insertion_limit]
puts [format "Skew             %6.1f ps, limit %6.1f ps" $skew $skew_limit]
puts [format "Input lead       %6.1f ps, target %4.1f +- %4.1f ps" $lead $lead_target $lead_tolerance]

set failed 0
if {$insertion > $insertion_limit} {
  puts "FAIL  insertion delay over its limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "FAIL  skew over its limit"
  set failed 1
}
if {abs($lead - $lead_target) > $lead_tolerance} {
  puts "FAIL  input register lead off its target"
  set failed 1
}
if {!$failed} {
  puts "PASS"
}
exit $failed

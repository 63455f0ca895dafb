# ============================================================================
# views_power_check.tcl
# Power and area of one Liberty view against the analysis
# ============================================================================

set script_dir [file dirname [info script]]
set views_dir  [file normalize $::env(VIEWS_DIR)]
set corner     $::env(CHECK_CORNER)
set analysis   $::env(CHECK_ANALYSIS)
set design     kortrijk_spn
set view       [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY)
                      : "$views_dir/${design}_${corner}_$analysis.lib"}]
set figure_file $views_dir/power/${design}_$corner.power
set lef         $views_dir/$design.lef
set tolerance   0.05
set area_tolerance 0.01

proc fail {message} {
  puts "views_power_check: FAIL, $message"
  exit 1
}

if {$corner ni {ss tt ff} || $analysis ni {early late}} {
  fail "CHECK_CORNER must be ss, tt or ff and CHECK_ANALYSIS early or late"
}
if {![info exists ::env(CLOCK_PERIOD_PS)] || ![string is double -strict $::env(CLOCK_PERIOD_PS)]} {
  fail "CLOCK_PERIOD_PS is not set, make passes the grade's period"
}
set grade_period $::env(CLOCK_PERIOD_PS)
foreach file [list $view $figure_file $lef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}

# ============================================================================
# Analysis figures and die
# ============================================================================

set channel [open $figure_file]
set figures [read $channel]
close $channel
foreach key {corner period_ps total_mw leakage_mw} {
  if {[catch {dict get $figures $key} value] || ($key ne "corner" && ![string is double -strict $value])} {
    fail "no $key figure in $figure_file"
  }
}
if {[dict get $figures corner] ne $corner} {
  fail "$figure_file holds the figures of [dict get $figures corner], not $corner"
}
set period [dict get $figures period_ps]
if {abs($period - $grade_period) > 1e-3} {
  fail "the analysis ran at $period ps, not at the grade's $grade_period ps"
}

set channel [open $lef]
set lef_text [read $channel]
close $channel
if {![regexp "\\nMACRO $design\\M.*?\\n\\s*SIZE (\[0-9.\]+) BY (\[0-9.\]+) ;" $lef_text -> die_width die_height]} {
  fail "no SIZE of MACRO $design in $lef"
}
set die_area [expr {$die_width * $die_height}]

# ============================================================================
# View
# ============================================================================

read_liberty $view
read_verilog [file join $script_dir kortrijk_shell.v]
link_design kortrijk_shell

create_clock -name clk -period $period [get_ports clk]

set cells [get_cells *]
if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne $design} {
  fail "the shell does not hold exactly one $design"
}
set view_area [get_property [get_lib_cells */$design] area]

report_power -digits 4

sta::redirect_string_begin
report_power -format json -digits 6
set json [sta::redirect_string_end]
foreach kind {leakage total} {
  set pattern [format {"Total": \{[^\}]*"%s": ([-+.0-9eE]+)} $kind]
  if {![regexp $pattern $json -> value] ||
      ![string is double -strict $value]} {
    fail "no $kind power in the power report"
  }
  set view_power($kind) [expr {$value * 1e3}]
}

# ============================================================================
# Comparison
# ============================================================================

puts "View     $view"
puts "Figures  $figure_file"
puts "Die      $die_width x $die_height um from $lef\n"
puts [format "%-16s %12s %12s %10s %8s" Figure Analysis View Difference Limit]

set misses {}
foreach {kind key} {total total_mw leakage leakage_mw} {
  set expected [dict get $figures $key]
  set found    $view_power($kind)
  set share    [expr {$expected > 0.0 ? ($found - $expected) / $expected : 1.0}]
  puts [format "%-16s %9.4f mW %9.4f mW %9.2f%% %7.0f%%" "Power, $kind" $expected $found \
    [expr {100.0 * $share}] [expr {100.0 * $tolerance}]]
  if {$expected <= 0.0 || abs($share) > $tolerance} {
    lappend misses "$kind power differs from the analysis by more than [expr {100.0 * $tolerance}]%"
  }
}
puts [format "%-16s %8.2f um2 %8.2f um2 %6.2f um2 %4.2f um2" "Cell area" $die_area $view_area \
  [expr {$view_area - $die_area}] $area_tolerance]
if {abs($view_area - $die_area) > $area_tolerance} {
  lappend misses "cell area differs from the die area"
}

puts ""
if {[llength $misses]} {
  fail "[file tail $view]: [join $misses {, }]"
}
puts "views_power_check: PASS, [file tail $view] within [expr {100.0 * $tolerance}]% of the $corner analysis at [format %.0f $period] ps, area equal to the die"

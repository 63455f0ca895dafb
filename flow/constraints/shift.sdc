# ============================================================================
# shift.sdc
# Scan shift mode sign-off constraints
# ============================================================================

set clock_period 5000
set scan_budget  1250
set reset_budget 500

set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] == 0} {
  error "shift.sdc: no port matches 'scan_en'"
}

# Shift holds scan_en high, so every flop takes SI and every clock gate is
# open
set_case_analysis 1 $scan_enable

source [file join [file dirname [info script]] kortrijk_spn.sdc]

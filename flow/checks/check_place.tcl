source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/checks.tcl
load_stage 3_place
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_place: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}
check_constraints
check_macros
check_supplies

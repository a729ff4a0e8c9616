source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# LIMITS AFTER ROUTING
# The routed patch on its own extraction, in one mode, at both corners:
# setup and hold at or above zero, and no pin over Liberty's slew or
# capacitance limit, as sign-off judges them.
set ::clock_tree_built 1
read_sdc [expr {$::env(ECO_MODE) eq "shift" ? "constraints/shift.sdc" : "constraints/narva_prn.sdc"}]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set failures {}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  puts [format "PATCH CHECK %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::env(ECO_MODE) $corner $setup $hold]
  if {$setup < 0} { lappend failures "setup at $corner" }
  if {$hold < 0} { lappend failures "hold at $corner" }
  report_checks -path_delay min -group_path_count 5 -format end -corner $corner
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "PATCH CHECK $::env(ECO_MODE): $slew slew and $capacitance capacitance violations"
if {$slew} { lappend failures "$slew slew violations" }
if {$capacitance} { lappend failures "$capacitance capacitance violations" }
if {[llength $failures]} {
  puts "PATCH CHECK FAIL $::env(ECO_MODE): [join $failures {, }]"
  exit 1
}
puts "PATCH CHECK PASS $::env(ECO_MODE)"

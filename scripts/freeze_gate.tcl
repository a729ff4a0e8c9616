source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK AT BOTH PERIODS
# The functional constraints take the core period from CORE_PERIOD_PS, so one
# database is timed at the base period and at the ECO revision's. Clocks are
# ideal before the tree, as the freeze gate of the specification asks.
set gate_ps [expr {[info exists ::env(FREEZE_GATE_PS)] ? $::env(FREEZE_GATE_PS) : -62.5}]
set failed 0
foreach period {1298.7 1250.0} {
  set ::env(CORE_PERIOD_PS) $period
  read_sdc constraints/func.sdc
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  puts [format "PERIOD %.1f ps: WNS %.1f ps, TNS %.1f ps" $period [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  report_checks -path_delay max -group_path_count 3 -format end -corner slow
  report_checks -path_delay max -corner slow -fields {fanout}
  if {$period == 1250.0 && [sta::time_sta_ui $worst] < $gate_ps} {
    puts "FAIL placed WNS at 1250 ps is under the freeze gate of $gate_ps ps"
    set failed 1
  }
}
puts "freeze_gate [file tail $::env(ODB_FILE)]: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }

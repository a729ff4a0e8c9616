source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# SLACK
# The same constraints and parasitics as the round that made the database.
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
} else {
  read_sdc constraints/narva_prn.sdc
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "ECO after, mode %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $::env(ECO_MODE) $setup $tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

if {[info exists ::env(SDC_OUTPUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUTPUT)
}

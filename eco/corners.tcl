source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# SLACK BY MODE AND CORNER
# For the record of a round: the database timed with the flow's extraction,
# as the round sees it, in both modes and at each corner.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : "constraints/narva_prn.sdc"}]
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
  set period [get_property [get_clocks clk_core] period]
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set setup_tns [sta::total_negative_slack -corner $corner -max]
    set hold_tns [sta::total_negative_slack -corner $corner -min]
    puts [format "SLACK %s %s period %.1f: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" \
      $::env(RECORD_LABEL) "$mode $corner" $period $setup $setup_tns $hold $hold_tns]
  }
}

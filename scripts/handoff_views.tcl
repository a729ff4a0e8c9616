source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set corner $::env(CORNERS)
set views $::env(HANDOFF_DIR)

# CONSTRAINTS
# The final layout's SDC, in which each port budget already names its
# reference register. The source SDC places the budgets when it is read, and
# here the clocks are still ideal at that point, which put every port path
# off by the clock latency (up to -241 ps of hold at the ports).
# The timing model must not carry the block's own port drivers, or the top
# counts the driver twice (about 25 ps on every arc). The driving cells are
# therefore dropped while the constraints are read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF_FILE)

# VIEWS
# One corner is loaded per session, so the fast model cannot take the slow
# corner's delays.
write_timing_model -scene $corner $views/narva_prn_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/narva_prn.lef
}
report_worst_slack -max
report_worst_slack -min

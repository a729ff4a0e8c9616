source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source scripts/read_corner_liberty.tcl
read_db $::env(ODB_FILE)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)

# CONSTRAINTS ON THE FINAL LAYOUT
# The committed SDC of the mode is read as sign-off reads it: clock tree built,
# final parasitics at every corner of the session. Each port budget then names
# the register nearest its clock's mean arrival at both corners. The SPEF is
# read again after the SDC, whose set_load would otherwise be timed against
# the nets' reduced models from the first reading.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}

set body $views/narva_prn_$mode.sdc.body
write_sdc -no_timestamp -digits 4 $body

# HEADER
set sdc [open $views/narva_prn_$mode.sdc w]
puts $sdc "# narva_prn, mode $mode: constraints/$mode.sdc read on the final layout of this folder (narva_prn.v,"
puts $sdc "# narva_prn.spef) with the clock tree built, at the corners $::env(CORNERS)."
if {[info exists ::env(CORE_PERIOD_PS)]} {
  puts $sdc "# CORE_PERIOD_PS = $::env(CORE_PERIOD_PS)"
}
puts $sdc "# Written by scripts/handoff_sdc.tcl from $::env(HANDOFF_SOURCE)."
puts $sdc "# Port budgets count from each clock's mean arrival at the block's registers (ps):"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set line "#   $name"
  foreach corner $::env(CORNERS) {
    append line [format "  %s %.1f" $corner [mean_clock_arrival $name $corner]]
  }
  puts $sdc $line
}
set input [open $body]
puts -nonewline $sdc [read $input]
close $input
close $sdc
file delete $body

report_worst_slack -max
report_worst_slack -min

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source scripts/read_corner_liberty.tcl
read_db $::env(ODB_FILE)
set corner $::env(CORNERS)
set mode $::env(CHECK_MODE)

# REFERENCE REGISTERS
# Sign-off times each corner in a session of its own, so a port budget counts
# from the register nearest the mean at that corner alone. This session reads
# the mode's SDC the same way and records where each clock's budgets start and
# end: the reference register's late and early clock arrival.
read_spef -corner $corner $::env(SPEF_FILE)
set ::clock_tree_built 1
source constraints/$mode.sdc
read_spef -corner $corner $::env(SPEF_FILE)

set out [open $::env(CHECK_DIR)/${mode}_$corner.reference w]
puts $out "libraries\t[join $::env([string toupper $corner]_LIB_FILES) \t]"
puts $out "technology\t$::env(TECH_LEF)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [at_mean_arrival $name] - - - pin
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out "reference\t$name\t[get_full_name $pin]\t$early\t$late"
}
close $out

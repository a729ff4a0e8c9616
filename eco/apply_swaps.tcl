source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# VT SWAPS
# Each line names an instance and its new master, which has the same
# footprint and pins, so the wires stay as they are.
set channel [open $::env(SWAP_FILE)]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "ECO: cannot swap $name to $master_name" }
  if {![$inst swapMaster $master]} { error "ECO: $name refused $master_name" }
  incr count
}
close $channel
puts "ECO: $count Vt swaps made"
write_db $::env(ECO_OUTPUT)

read_db $::env(SCAN_ODB)

# PHYSICAL-ONLY CELLS
# Taps and fillers have no signal pin and no simulation model, so they are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)

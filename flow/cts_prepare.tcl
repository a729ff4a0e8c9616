# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 and
# above, where the resistance is 19 ohm/um, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well ahead
# of the flops. Their clock pins are taken off the clock nets now and hung on
# the register tree once it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source scripts/read_corner_liberty.tcl
read_db $::env(ODB_FILE)
set corner $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
set stem $views/narva_prn_${mode}_$corner

# CONSTRAINTS
# The mode's hand-off SDC, without its driving cells and port budgets. The
# timing model must not carry the block's own port drivers, or the top counts
# the driver twice (about 25 ps on every arc from the clock port). The budgets
# name registers that the model hides, and write_timing_model sets them aside
# anyway; only the clock of each port is kept.
set port_clocks {}
proc set_driving_cell {args} {}
proc set_input_delay {args} { record_port_clock $args }
proc set_output_delay {args} { record_port_clock $args }
proc record_port_clock {arguments} {
  set clock [get_name [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]]
  foreach port [lindex $arguments end] { dict set ::port_clocks [get_name $port] $clock 1 }
}
read_sdc $views/narva_prn_$mode.sdc
rename set_driving_cell {}
rename set_input_delay {}
rename set_output_delay {}
read_spef -corner $corner $::env(SPEF_FILE)

# TIMING MODEL
# One corner is loaded per session, so the fast model cannot take the slow
# corner's delays.
write_timing_model -scene $corner $stem.nominal.lib

# OCV OF THE ARCS
# write_timing_model sets the derates aside, so its arcs are nominal, and each
# clock-to-output arc is the latest path alone. Every port is timed here once
# with the derates and once without, from and to its clock's edge at the
# port, and the differences go into the model: setup checks and clock to
# output of the late model, hold checks and the early clock to output of the
# early one. On the closure-1 base at the slow corner, the derates added up to
# 39 ps to an input's setup check, and dec_ready's earliest clock to output
# lay 197 ps before its nominal arc.
foreach port [dict keys $port_clocks] {
  foreach clock [dict keys [dict get $port_clocks $port]] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      ::sta::set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    } else {
      ::sta::set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }
}

proc port_timing {} {
  set found {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                      arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      dict set found [get_full_name $pin] $property [get_property $pin $property]
    }
  }
  $pins finish
  return $found
}
set derated [port_timing]
unset_timing_derate
set nominal [port_timing]

set out [open $stem.ocv w]
puts $out "port\tdirection\tedge\tsetup\thold\tlate\tearly"
# An empty field where the port has no path of that kind
proc difference {a b} {
  foreach value [list $a $b] {
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  }
  return [format %.4f [expr {$a - $b}]]
}
foreach port [dict keys $port_clocks] {
  set direction [get_property [get_ports $port] direction]
  set with [dict get $derated $port]
  set without [dict get $nominal $port]
  foreach edge {rise fall} {
    set setup [difference [dict get $without slack_max_$edge] [dict get $with slack_max_$edge]]
    set hold [difference [dict get $without slack_min_$edge] [dict get $with slack_min_$edge]]
    set late [difference [dict get $with arrival_max_$edge] [dict get $without arrival_max_$edge]]
    set early [difference [dict get $with arrival_min_$edge] [dict get $without arrival_max_$edge]]
    puts $out "$port\t$direction\t$edge\t$setup\t$hold\t$late\t$early"
  }
}
close $out

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/narva_prn.lef
}

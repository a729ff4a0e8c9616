# CLOCK CROSSING SLACK
# Worst setup and hold slack of the register-to-register paths between
# clk_core and clk_axi, in each direction, for one mode and corner of a bin's
# sign-off run. The layout, Liberty files, parasitics, SDC files and SDC
# variables are read from sign-off's own timing script of that mode and corner
# (STA_TCL, OUT/timing/MODE/CORNER/sta.tcl), in the same order: parasitics,
# the SDC with on-chip variation, and the parasitics again. Paths that start
# or end at a port are left out, since the Liberty models carry those.
# Writes CROSSING_FILE:
#   corner <corner> spef <file>
#   crossing <from> <to> <setup|hold> <slack ps> <startpoint> <endpoint>
# (the SDC and the Liberty files are in ps)
#   end
# and stops with an error where an input is missing or a direction has no
# path, so that a missing figure is never read as a wide margin.
namespace eval ::so {}
set handle [open $::env(STA_TCL)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} { eval $line }
}
close $handle
foreach name {odb libs spef sdc vars root} {
  if {![info exists ::so::$name]} { error "$::env(STA_TCL): no ::so::$name" }
}
set odb $::so::odb
set libs $::so::libs
set spef $::so::spef
set sdcs $::so::sdc
set vars $::so::vars
set root $::so::root
if {$spef eq ""} { error "$::env(STA_TCL): no parasitics (an early run)" }
set corner [dict get $vars SIGNOFF_CORNER]

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
set ::clock_tree_built 1
sta::set_analysis_type_cmd on_chip_variation
foreach {name value} $vars { set ::env($name) $value; set ::$name $value }
cd $root
foreach sdc $sdcs { source $sdc }
read_parasitics $spef

proc is_port_pin {pin} {
  return [$pin is_top_level_port]
}

set out [open $::env(CROSSING_FILE) w]
puts $out "corner\t$corner\tspef\t$spef"
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set found 0
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[is_port_pin $start] || [is_port_pin $end]} {
        continue
      }
      puts $out "crossing\t$from\t$to\t$check\t[format %.2f [get_property $path slack]]\t[get_full_name $start]\t[get_full_name $end]"
      set found 1
      break
    }
    if {!$found} {
      close $out
      error "no register-to-register path from $from to $to for $check at $corner"
    }
  }
}
puts $out "end"
close $out

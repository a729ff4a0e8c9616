source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failed 0

proc fail {message} {
  global failed
  incr failed
  puts "FAIL $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the SDC must find something. An empty result stops
# the check here, where OpenSTA would only warn.
if {[info exists ::env(CHECK_SDC)]} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ci_$command
    proc $command {args} [format {
      set found [ci_%1$s {*}$args]
      if {![llength $found]} { error "%1$s $args matches nothing" }
      return $found
    } $command]
  }
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "$::env(CHECK_SDC): $message"
  } else {
    puts "PASS $::env(CHECK_SDC): every object query matches"
  }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA also lists the synchronizer inputs, which only the reset pins'
# maximum delay bounds, so an endpoint that such a path reaches counts as
# constrained. The shift mode is left out, because OpenSTA stops the clock at
# a clock gate whose SE is held at 1 and its registers read as unclocked.
if {[info exists ::env(CHECK_SDC)] && ![string match *shift* $::env(CHECK_SDC)]} {
  set unconstrained {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
      set bounded 0
      set endpoint [ci_get_pins -quiet $name]
      if {![llength $endpoint]} { set endpoint [ci_get_ports -quiet $name] }
      foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
        if {[$path_end is_path_delay]} { set bounded 1 }
      }
      if {!$bounded} { lappend unconstrained $name }
    }
  }
  if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  } else {
    puts "PASS no unconstrained endpoints"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} { fail "macro [$inst getName] is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro [$inst getName] is rotated [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "Checked [llength $macros] macros"

# SUPPLY CONNECTIONS
# Logical on every database, physical on the floorplan, before the standard
# cells leave their rows.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr floating }
  }
}
if {$floating} { fail "$floating supply pins are not on a supply net" }
if {[info exists ::env(CHECK_GRID)]} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
  }
}

puts "ci_checks [file tail $::env(ODB_FILE)]: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }

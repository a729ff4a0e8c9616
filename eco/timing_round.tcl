source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The start is timed on parasitics extracted from its wires in a session of
# its own (eco/extract.tcl), read into each corner.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(SPEF_FILE)

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "ECO %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $setup $tns $hold $hold_tns]
}

# START STATE
# Fill is removed now and placed again at the end, so only logic cells count.
remove_fillers
set start_master {}
set start_location {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
}
set start_count [dict size $start_master]
global_route -start_incremental

# CONSTRAINTS
# ECO_MODE picks the constraints. The functional ones take the reset pins as
# asynchronous, so only the shift ones time their hold into the reset
# synchronizers. Port delays count from the built tree's mean arrival, and
# CORE_PERIOD_PS sets the revision's period.
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
} else {
  read_sdc constraints/narva_prn.sdc
}
set_propagated_clock [all_clocks]
read_parasitics $spef
puts "ECO mode $::env(ECO_MODE), period [get_property [get_clocks clk_core] period] ps"
slack_line before
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# REPAIR
# Sizing, Vt swaps and buffers only, and hold at both corners. The clock tree
# is left alone. Shift mode has a 10 ns period, so only its hold is repaired.
# ECO_SEQUENCE names the setup moves; Vt swaps alone keep every footprint and
# pin, so such a round needs no new placement or routing. Functional hold is
# repaired only where it is negative, since buffers need routing.
set sequence [expr {[info exists ::env(ECO_SEQUENCE)] ? $::env(ECO_SEQUENCE) : "vt_swap"}]
if {$::env(ECO_MODE) ne "shift"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $sequence -skip_gate_cloning \
    -skip_pin_swap -verbose
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# VT SWAPS ONLY
# A cell that changed only its threshold voltage keeps its footprint and pins.
proc vt_free {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name {} base
  return $base
}
set footprint_changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $start_master $name]
      || [vt_free [dict get $start_master $name]] ne [vt_free [[$inst getMaster] getName]]} {
    incr footprint_changed
  }
}
# The resizer drops the wires of every net on a cell it swaps, so a round of
# Vt swaps alone only writes the swaps down. eco/apply_swaps.tcl makes them on
# the start database, where odb keeps the wires.
if {$footprint_changed == 0} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] ne [[$inst getMaster] getName]} {
      lappend swaps [list $name [[$inst getMaster] getName]]
    }
  }
  set channel [open [file rootname $::env(ECO_OUTPUT)].swaps w]
  foreach swap $swaps { puts $channel $swap }
  close $channel
  puts "ECO cells: [llength $swaps] Vt swaps, no cell added, moved or resized"
  exit
}

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while the
# placement is made legal.
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# MOVED CELLS
# At most 3% of the standard cells of the start may move or change.
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    incr added
    continue
  }
  if {[dict get $start_master $name] ne [[$inst getMaster] getName]} { incr resized }
  if {[dict get $start_location $name] ne [$inst getLocation]} { incr moved }
}
set share [expr {100.0 * ($moved + $added) / $start_count}]
puts [format "ECO cells: %d resized, %d added, %d moved, %.2f%% of %d moved or added" \
  $resized $added $moved $share $start_count]
if {$share > 3.0} {
  puts "ECO FAIL: more than 3% of the standard cells moved or were added"
  exit 1
}

# REROUTING
# Every net on a changed or moved cell loses its wires and is routed again,
# and so does every signal net on the cells that abut one. A new cell can take
# the access point of a neighbour's pin, and the detailed router then stops on
# that pin (DRT-1231).
proc row_key {inst} {
  return [lindex [$inst getLocation] 1]
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend rows [row_key $inst] $inst
}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
      && [dict get $start_location $name] eq [$inst getLocation]} continue
  lappend touched $inst
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbours {}
foreach inst $touched {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  foreach other [dict get $rows [row_key $inst]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $x1 && [$other_box xMin] <= $x2} { dict set neighbours [$other getName] $other }
  }
}

set rerouted {}
proc reroute {net} {
  global rerouted
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} return
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] $net
}
foreach inst $touched {
  foreach iterm [$inst getITerms] { reroute [$iterm getNet] }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { reroute $net }
  }
}
puts "ECO nets rerouted: [dict size $rerouted] (on [llength $touched] changed cells and [dict size $neighbours] neighbours)"
global_route -end_incremental

# The detailed router routes every net that has guides, over any wires it
# already has. Only the rerouted nets keep their guides, so the others stay
# as they are. The guides are kept aside for a net that has to join them.
set saved_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}
puts "ECO nets kept as routed: [dict size $saved_guides]"

# A pin that still has no access point puts its net back among the rerouted
# ones, with its guides, and the router runs again.
set attempt 1
set route_log [file rootname $::env(ECO_OUTPUT)]_route.log
set route_command "detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1"
while {[catch {tee -file $route_log $route_command} message]} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin_name]] }
  if {$iterm eq "NULL"} { error "ECO: no pin $pin_name ($message)" }
  set net [$iterm getNet]
  if {[dict exists $rerouted [$net getName]]} { error "ECO: $pin_name is on a rerouted net ($message)" }
  puts "ECO attempt $attempt: $pin_name has no access point, net [$net getName] is routed again"
  foreach guide [dict get $saved_guides [$net getName]] {
    lassign $guide layer via x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
  reroute $net
  incr attempt
}

# FILL AND SUPPLY
# A database that had fill gets it back.
if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc

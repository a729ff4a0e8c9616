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
set start_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
  dict set start_box [$inst getName] [list [$box xMin] [$box yMin] [$box xMax]]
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

# ROUTING GATE
# Resized and added cells cost a new placement and routing, so the round goes
# on only if setup is met on the start's extraction, with estimates on the nets
# that the repair changed.
slack_line repaired
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  puts "ECO STOP: setup is not met before routing, so the round is not routed"
  exit 1
}

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while the
# placement is made legal.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# CHANGED CELLS
# At most 3% of the standard cells of the start may move or be added.
set touched {}
set end_box {}
set vt_swapped 0
set resized 0
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict set end_box $name [list [$box xMin] [$box yMin] [$box xMax]]
  if {![dict exists $start_master $name]} {
    incr added
    lappend touched $name
    continue
  }
  set start_name [dict get $start_master $name]
  set is_moved [expr {[dict get $start_location $name] ne [$inst getLocation]}]
  if {$start_name ne $master_name} {
    if {[vt_free $start_name] eq [vt_free $master_name]} { incr vt_swapped } else { incr resized }
  }
  if {$is_moved} { incr moved }
  if {$start_name ne $master_name || $is_moved} { lappend touched $name }
}
set removed {}
dict for {name master_name} $start_master {
  if {![dict exists $end_box $name]} { lappend removed $name }
}
set share [expr {100.0 * ($moved + $added) / $start_count}]
puts [format "ECO cells: %d Vt swaps, %d resized, %d buffers added, %d removed, %d moved, %.2f%% of %d moved or added" \
  $vt_swapped $resized $added [llength $removed] $moved $share $start_count]
if {$share > 3.0} {
  puts "ECO FAIL: more than 3% of the standard cells moved or were added"
  exit 1
}

# REROUTED NETS
# The router chooses the access points of a run of abutting cells together, so
# a cell that changed, moved, came or went can move the access point that a
# neighbour's kept via lands on. Every signal net on such a run, before and
# after the change, therefore loses its wires. Clock nets keep theirs.
proc abutting_runs {boxes} {
  set rows {}
  dict for {name box} $boxes {
    lassign $box x1 y x2
    dict lappend rows $y [list $x1 $x2 $name]
  }
  set run_of {}
  dict for {y cells} $rows {
    set run {}
    set end ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x1 x2 name
      if {$end ne "" && $x1 != $end} {
        foreach member $run { dict set run_of $member $run }
        set run {}
      }
      lappend run $name
      set end $x2
    }
    foreach member $run { dict set run_of $member $run }
  }
  return $run_of
}
set runs_before [abutting_runs $start_box]
set runs_after [abutting_runs $end_box]
set affected {}
foreach name [concat $touched $removed] {
  if {[dict exists $runs_after $name]} {
    foreach member [dict get $runs_after $name] { dict set affected $member 1 }
  }
  if {[dict exists $runs_before $name]} {
    foreach member [dict get $runs_before $name] { dict set affected $member 1 }
  }
}

set rerouted {}
proc reroute {net} {
  global rerouted
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} return
  if {[$net getSigType] in {POWER GROUND}} return
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] $net
}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] { reroute [$iterm getNet] }
}
foreach name [dict keys $affected] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { reroute $net }
  }
}
set run_nets [dict size $rerouted]

# The first iteration of the detailed router splits a wire at the edges of its
# routing windows. A piece cut on top of a pin, with a truncated end on a
# gcell line, makes the router of an ECO take that pin into a window that
# holds none of its access points, and it stops with DRT-1231. Such nets are
# routed again too.
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] { dict set grid_x $x 1 }
set grid_y {}
foreach y [$grid getGridY] { dict set grid_y $y 1 }
proc cut_on_pin {net} {
  global grid_x grid_y
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set found 0
  while {!$found && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0 || (![dict exists $grid_x $x] && ![dict exists $grid_y $y])} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found 1
        break
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[cut_on_pin $net]} { reroute $net }
}
puts "ECO nets rerouted: [dict size $rerouted] ($run_nets on [dict size $affected] cells in the runs of\
  [llength $touched] changed cells, [expr {[dict size $rerouted] - $run_nets}] cut on a pin)"
global_route -end_incremental

set base [file rootname $::env(ECO_OUTPUT)]
write_db ${base}_grt.odb
write_sdc -no_timestamp ${base}.sdc

# DETAILED ROUTING
# The router keeps its state after an error, so each attempt runs in a process
# of its own on the globally routed database. A pin that still has no access
# point puts its net among the rerouted ones for the next attempt.
set ::env(ECO_ROUTE_INPUT) ${base}_grt.odb
set ::env(ECO_REROUTE_FILE) ${base}.reroute
file delete -force $::env(ECO_REROUTE_FILE) $::env(ECO_OUTPUT)
set route_script [file join [file dirname [info script]] route_round.tcl]
for {set attempt 1} {1} {incr attempt} {
  set start [clock seconds]
  set failed [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $route_script >@ stdout 2>@ stderr
  } message options]
  puts [format "ECO route attempt %d: %.1f min" $attempt [expr {([clock seconds] - $start) / 60.0}]]
  if {!$failed} break
  set code [lindex [dict get $options -errorcode] 2]
  if {$code != 2 || $attempt >= 4} { error "ECO: detailed routing failed ($message)" }
}
if {![file exists $::env(ECO_OUTPUT)]} { error "ECO: the routed database was not written" }

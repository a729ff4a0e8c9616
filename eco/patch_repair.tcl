source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source eco/patch_procs.tcl

# REPAIR AFTER ROUTING
# Runs only where eco/patch_check.tcl listed misses on the routed patch's own
# extraction (ECO_MISSES, one file a mode). Slew and capacitance misses get a
# buffer, hold misses buffers at the pin, each inserted explicitly
# (insert_buffer) at a planned place; the new cells are legalized with every
# other cell locked and the touched nets routed again, as in the patch. A
# setup miss is not repaired here: it stops the flow.
set misses {}
foreach path $::env(ECO_MISSES) {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} { error "patch repair: unparsed line in $path: $line" }
    lassign $fields mode kind corner pin slack
    if {$kind ni {setup hold slew capacitance} || ![string is double -strict $slack]} {
      error "patch repair: unparsed line in $path: $line"
    }
    lappend misses [list $mode $kind $corner $pin $slack]
  }
  close $channel
}
puts "patch repair: [llength $misses] misses listed"
if {![llength $misses]} { error "patch repair: called with no miss listed" }
foreach miss $misses {
  lassign $miss mode kind corner pin slack
  if {$kind eq "setup"} {
    puts "PATCH STOP: setup misses at $pin ($mode, $corner, $slack ps), which the repair does not mend"
    exit 1
  }
}

# The patch's own cells, from its record: a net that misses a limit because
# the patch added loads to it gives those loads back behind a buffer.
set patch_cells {}
set channel [open $::env(PATCH_REPORT)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] in {cell hold repair}} { dict set patch_cells [lindex $fields 1] 1 }
}
close $channel
if {![dict size $patch_cells]} { error "patch repair: the patch record lists no cells" }

# Pins are found by their exact names (sta::find_pin, no pattern), so that
# the brackets of bus bits need no escaping; a database name loses the
# backslashes that odb keeps before them.
proc sta_name {name} {
  return [regsub -all {\\+([][])} $name {\1}]
}
proc pin_object {name} {
  set pin [sta::find_pin [sta_name $name]]
  if {$pin eq "" || $pin eq "NULL"} { error "patch repair: no pin $name" }
  return $pin
}
proc db_iterm {name} {
  set iterm [sta::sta_to_db_pin [pin_object $name]]
  if {$iterm eq "NULL"} { error "patch repair: no database pin $name" }
  return $iterm
}

# START STATE
remove_fillers
set start_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set start_box [$inst getName] [list [$box xMin] [$box yMin] [$box xMax]]
}
global_route -start_incremental
set ::clock_tree_built 1
read_sdc constraints/narva_prn.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SPEF_FILE) }

set inserted {}
set record {}
proc add_buffer {loads master x y reason} {
  global inserted record dbu
  set name stall_patch_repair_[llength $inserted]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $master -buffer_name $name -net_name $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set inst [sta::sta_to_db_inst $buffer]
  if {$buffer eq "" || $inst eq "NULL"} { error "patch repair: insert_buffer inserted no $name ($reason)" }
  name_buffer $inst $name
  lappend inserted $name
  lappend record [list $name $master $reason]
  return $name
}

# SLEW AND CAPACITANCE
# Misses are grouped by net. The loads that the patch added are taken off the
# net, which gives it back its 1.1 loads and one input pin a buffer more; a
# net without patch loads, or whose patch loads are all its loads, has its
# farther half of loads (from the driver) taken instead. The taken loads are
# split by place into groups of at most REPAIR_GROUP_LOADS (12), halving the
# longer side of their bounding box each time, and each group goes behind a
# BUFx4 at its mean place, as the patch gives each chain's run of 11 new
# flops a scan enable buffer of its own. One buffer for all of a net's taken
# loads (run repair-test-3: 38 scan enable pins spread over the core behind
# one BUFx4 beside the AXI slave) met the limit on estimates but missed it
# by up to 2.5 ps at the farthest pins after routing.
set group_loads [expr {[info exists ::env(REPAIR_GROUP_LOADS)] ? $::env(REPAIR_GROUP_LOADS) : 12}]
proc split_by_place {items cap} {
  if {[llength $items] <= $cap} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $cap] \
    [split_by_place [lrange $sorted $half end] $cap]]
}
set limit_nets {}
foreach miss $misses {
  lassign $miss mode kind corner pin slack
  if {$kind ni {slew capacitance}} continue
  set iterm [db_iterm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "patch repair: $pin is on no net" }
  dict set limit_nets [$net getName] $net
}
# Nets near the limit: the repair routes nets again around its buffers, and a
# rerouted net can end a few ps slower (run repair-test-3: net9872, whose 34
# scan enable loads include 11 of the patch's, passed the first check and
# missed by 2.5 ps at 11 pins after the repair rerouted it). So every net
# that carries patch loads and comes within REPAIR_SLEW_MARGIN (10%) of its
# slew limit on the routed extraction is treated as a miss: the limit is
# tightened for the design (OpenSTA takes the tighter of it and Liberty's,
# and it is set back to the limit read after)
# and the violators report read as in the patch check.
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 0.1}]
set near 0
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner
  set text [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+\((VIOLATED|MET)\)$} $text -> limit]} {
    error "patch repair: no slew limit read at $corner"
  }
  set tight [expr {$limit * (1.0 - $slew_margin)}]
  set_max_transition $tight [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || $line eq "max slew"} continue
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin lim value slack verdict]} {
      error "patch repair: unparsed line in the slew report: $line"
    }
    if {$verdict ne "VIOLATED" || ![string match */* $pin]} continue
    set iterm [db_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $limit_nets [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    set patch_loaded 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [dict exists $patch_cells [sta_name [[$load getInst] getName]]]} { set patch_loaded 1 }
    }
    if {!$patch_loaded} continue
    dict set limit_nets [$net getName] $net
    incr near
    puts [format "patch repair: net %s within %.0f%% of the slew limit at %s (%s ps of %s)" \
      [$net getName] [expr {100 * $slew_margin}] $pin $value $limit]
  }
  set_max_transition $limit [current_design]
}
puts "patch repair: $near patch-loaded nets near the slew limit added"
dict for {name net} $limit_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "patch repair: net $name has no driving cell pin" }
  if {[llength [$net getBTerms]]} { error "patch repair: net $name reaches a port, which the repair does not buffer" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  set added {}
  foreach iterm $loads {
    if {[dict exists $patch_cells [sta_name [[$iterm getInst] getName]]]} { lappend added $iterm }
  }
  if {[llength $added] && [llength $added] < [llength $loads]} {
    set take $added
    set why "patch loads of $name"
  } else {
    lassign [center [$driver getInst]] dx dy
    set ranked [lsort -integer -index 0 [lmap iterm $loads {
      lassign [center [$iterm getInst]] x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
    }]]
    set take [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $item 1}]
    set why "farther [llength $take] of [llength $loads] loads of $name"
  }
  if {![llength $take]} { error "patch repair: net $name misses a limit but has no load to move" }
  set placed [lmap iterm $take { concat [center [$iterm getInst]] [list $iterm] }]
  set groups [split_by_place $placed $group_loads]
  set index 0
  foreach group $groups {
    incr index
    set x 0
    set y 0
    foreach item $group { incr x [lindex $item 0]; incr y [lindex $item 1] }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set pins [lmap item $group {
      set iterm [lindex $item 2]
      pin_object "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set reason "[llength $group] $why (group $index of [llength $groups])"
    set buffer [add_buffer $pins BUFx4_ASAP7_75t_L $x $y $reason]
    puts "patch repair: $buffer takes $reason"
  }
}

# HOLD
# As in the patch: buffers at the pin, counted at 8 ps each, up to the flow's
# hold margin. Only register data and scan inputs are mended.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_pins {}
foreach miss $misses {
  lassign $miss mode kind corner pin slack
  if {$kind ne "hold"} continue
  if {![string match */D $pin] && ![string match */SI $pin]} {
    puts "PATCH STOP: hold misses at $pin ($mode, $corner), which the repair does not mend"
    exit 1
  }
  if {![dict exists $hold_pins $pin] || $slack < [dict get $hold_pins $pin]} { dict set hold_pins $pin $slack }
}
dict for {pin slack} $hold_pins {
  set count [expr {int(ceil(($hold_margin - $slack) / 8.0))}]
  regexp {^(.*)/([A-Z]+)$} $pin -> inst_name pin_name
  lassign [center [find_inst $inst_name]] x y
  for {set i 0} {$i < $count} {incr i} {
    add_buffer [pin_object $pin] BUFx2_ASAP7_75t_L $x $y "hold at $pin ($slack ps)"
  }
}
if {![llength $inserted]} { error "patch repair: misses listed but nothing inserted" }

# LEGALIZATION
# Only the repair's buffers may move.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[lsearch -exact $inserted [$inst getName]] < 0} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $start_box $name]} continue
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax]] ne [dict get $start_box $name]} { incr moved }
}
if {$moved} { error "patch repair: $moved cells of the patched layout moved in legalization" }

# REROUTED NETS
# As in the patch: every net with a pin on a new buffer, every signal net of
# a cell in a run of abutting cells with one, kept wires over a new buffer,
# and wires cut on a pin at a gcell line.
set rerouted {}
set end_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set end_box [$inst getName] [list [$box xMin] [$box yMin] [$box xMax]]
}
set runs [abutting_runs $end_box]
foreach name $inserted {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] { reroute [$iterm getNet] }
  foreach member [dict get $runs $name] {
    foreach iterm [[$block findInst $member] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { reroute $net }
    }
  }
}
set crossing [wires_over [lmap name $inserted {$block findInst $name}]]
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] { dict set grid_x $x 1 }
set grid_y {}
foreach y [$grid getGridY] { dict set grid_y $y 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[cut_on_pin $net]} { reroute $net }
}
puts "patch repair: [llength $inserted] buffers, [dict size $rerouted] nets rerouted ($crossing kept wires crossed a buffer)"
global_route -end_incremental

# TIMING BEFORE ROUTING
# The rerouted nets on global-route estimates, every other net on the routed
# patch's extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set base [file rootname $::env(ECO_OUTPUT)]
set channel [open ${base}_changed_nets.txt w]
foreach name [dict keys $rerouted] { puts $channel $name }
close $channel
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python eco/spef_drop.py $::env(SPEF_FILE) ${base}_kept.spef ${base}_changed_nets.txt >@ stdout
foreach corner $::env(CORNERS) { read_spef -corner $corner ${base}_kept.spef }
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "patch repair before routing: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach corner $::env(CORNERS) {
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}

set channel [open $::env(PATCH_REPORT) a]
foreach item $record {
  lassign $item name master reason
  set inst [$block findInst $name]
  lassign [center $inst] x y
  puts $channel [format "repair\t%s\t%s\t%.2f\t%.2f\t%s" $name $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reason]
}
close $channel
write_db ${base}_grt.odb
if {$setup < 0} {
  puts "PATCH STOP: setup is not met after the repair, so it is not routed"
  exit 1
}

# DETAILED ROUTING
route_patch ${base}_grt.odb $::env(ECO_OUTPUT) "patch repair"

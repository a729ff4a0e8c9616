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
# (insert_buffer) on a free site near its place; the new cells are legalized
# with every other cell locked and the touched nets routed again, as in the
# patch. A setup miss is not repaired here: it stops the flow.
set misses {}
foreach path $::env(ECO_MISSES) {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} { error "patch repair: unparsed line in $path: $line" }
    lassign $fields mode kind corner pin slack
    if {$kind ni {setup hold slew capacitance clock_slew} || ![string is double -strict $slack]} {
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
# the patch added loads to it gives those loads back behind a buffer. A layout
# built whole (REPAIR_LAYOUT full, the compact derivative) has no patch, and
# its record starts empty.
set full_layout [expr {[info exists ::env(REPAIR_LAYOUT)] && $::env(REPAIR_LAYOUT) eq "full"}]
set buffer_prefix [expr {$full_layout ? "repair" : "stall_patch_repair"}]
# A later round of the last-violation stage names its buffers apart.
if {[info exists ::env(REPAIR_PREFIX)]} { set buffer_prefix $::env(REPAIR_PREFIX) }
set patch_cells {}
set channel [open $::env(PATCH_REPORT)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] in {cell hold repair}} { dict set patch_cells [lindex $fields 1] 1 }
}
close $channel
if {![dict size $patch_cells] && !$full_layout} { error "patch repair: the patch record lists no cells" }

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

# BUFFER SITES
# A buffer put at its loads' mean place lands among the stall counters, where
# the rows are full, and legalization then pushes it into a run of abutting
# cells whose nets are all routed again (run repair-test-4: net9872's buffer
# 6.3 um off its place in a run of 23 cells, 70 nets rerouted, 7 router
# violations among them). Each buffer therefore takes a free site with one
# empty site on either side, within REPAIR_SITE_RADIUS (10 um) of its place,
# at the lowest sum of the occupied fraction of the 4 um window around it and
# its distance from the place over the radius. Distance towards the driver
# counts half, and away from it one and a half.
set site_radius [expr {[info exists ::env(REPAIR_SITE_RADIUS)] ? $::env(REPAIR_SITE_RADIUS) : 10}]
set site_radius [expr {round($site_radius * $dbu)}]
set density_half [expr {2 * $dbu}]
set row_list {}
set row_levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict set row_levels [$box yMin] 1
  set site_width [$row getSpacing]
  set row_height [$box dy]
}
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set tile $row_height
set columns [expr {[$core dx] / $tile + 1}]
set tile_rows [expr {[$core dy] / $tile + 1}]

proc mark_occupied {x1 y1 x2 y2} {
  global occupied row_levels row_height tile_area origin_x origin_y tile columns tile_rows
  if {$y2 - $y1 == $row_height} {
    dict lappend occupied $y1 [list $x1 $x2]
  } else {
    foreach level [dict keys $row_levels] {
      if {$level < $y2 && $level + $row_height > $y1} { dict lappend occupied $level [list $x1 $x2] }
    }
  }
  set first_column [expr {max(0, ($x1 - $origin_x) / $tile)}]
  set last_column [expr {min($columns - 1, ($x2 - 1 - $origin_x) / $tile)}]
  set first_row [expr {max(0, ($y1 - $origin_y) / $tile)}]
  set last_row [expr {min($tile_rows - 1, ($y2 - 1 - $origin_y) / $tile)}]
  for {set i $first_column} {$i <= $last_column} {incr i} {
    set left [expr {$origin_x + $i * $tile}]
    set width [expr {min($x2, $left + $tile) - max($x1, $left)}]
    for {set j $first_row} {$j <= $last_row} {incr j} {
      set bottom [expr {$origin_y + $j * $tile}]
      set height [expr {min($y2, $bottom + $tile) - max($y1, $bottom)}]
      set tile_area($i,$j) [expr {$tile_area($i,$j) + double($width) * $height}]
    }
  }
}

proc sum_tiles {} {
  global tile_area area_sum columns tile_rows
  for {set i 0} {$i <= $columns} {incr i} { set area_sum($i,0) 0.0 }
  for {set j 1} {$j <= $tile_rows} {incr j} {
    set area_sum(0,$j) 0.0
    set column_sum 0.0
    for {set i 1} {$i <= $columns} {incr i} {
      set column_sum [expr {$column_sum + $tile_area([expr {$i - 1}],[expr {$j - 1}])}]
      set area_sum($i,$j) [expr {$area_sum($i,[expr {$j - 1}]) + $column_sum}]
    }
  }
}

proc window_density {x y} {
  global area_sum density_half origin_x origin_y tile columns tile_rows
  set i1 [expr {max(0, ($x - $density_half - $origin_x) / $tile)}]
  set i2 [expr {min($columns, ($x + $density_half - $origin_x) / $tile + 1)}]
  set j1 [expr {max(0, ($y - $density_half - $origin_y) / $tile)}]
  set j2 [expr {min($tile_rows, ($y + $density_half - $origin_y) / $tile + 1)}]
  set area [expr {$area_sum($i2,$j2) - $area_sum($i1,$j2) - $area_sum($i2,$j1) + $area_sum($i1,$j1)}]
  return [expr {$area / (double($i2 - $i1) * ($j2 - $j1) * $tile * $tile)}]
}

# A place inside a macro column has no row within the radius (the compact
# layout's scan link from the AXI slave down to scan_out[5] runs beside the
# checkpoint SRAMs), so the radius doubles up to four times over.
proc free_site {width x y driver_x driver_y} {
  global site_radius
  set radius $site_radius
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set found [free_site_within $radius $width $x $y $driver_x $driver_y]
    if {[llength $found]} { return $found }
    set radius [expr {2 * $radius}]
  }
  error [format "patch repair: no free site within %.1f um of (%.3f, %.3f)" [expr {$radius / 2000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc free_site_within {site_radius width x y driver_x driver_y} {
  global occupied row_list row_height site_width
  set driver_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set best {}
  foreach row $row_list {
    lassign $row row_y row_x1 row_x2 orient
    set center_y [expr {$row_y + $row_height / 2}]
    if {abs($center_y - $y) > $site_radius} continue
    set low [expr {max($row_x1, $x - $site_radius - $width / 2)}]
    set high [expr {min($row_x2, $x + $site_radius + $width / 2)}]
    if {$low >= $high} continue
    set cells [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    lappend cells [list $row_x2 $row_x2]
    set gap_start $row_x1
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell cell_x1 cell_x2
      set first [expr {max($gap_start + $site_width, $low)}]
      set first [expr {$row_x1 + (($first - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {min($cell_x1 - $site_width, $high) - $width}]
      for {set site_x $first} {$site_x <= $last} {incr site_x $site_width} {
        set center_x [expr {$site_x + $width / 2}]
        set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
        set detour [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y) - $driver_distance}]
        set density [window_density $center_x $center_y]
        set cost [expr {$density + ($distance + 0.5 * $detour) / double($site_radius)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $site_x $row_y $orient $density]
        }
      }
      set gap_start [expr {max($gap_start, $cell_x2)}]
    }
  }
  if {![llength $best]} { return {} }
  return [lrange $best 1 end]
}

# Occupied rows and tiles
set occupied {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $tile_rows} {incr j} { set tile_area($i,$j) 0.0 }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  mark_occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  mark_occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
sum_tiles

# INSERTION
set inserted {}
set record {}
set sites {}
proc add_buffer {loads master x y reason} {
  global inserted record sites dbu db buffer_prefix
  set name ${buffer_prefix}_[llength $inserted]
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [center [$driver getInst]] driver_x driver_y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
  }
  set width [[$db findMaster $master] getWidth]
  lassign [free_site $width $x $y $driver_x $driver_y] site_x site_y orient density
  set buffer [insert_buffer -load_pins $loads -buffer_cell $master -buffer_name $name -net_name $name \
    -location [list [expr {($site_x + $width / 2) / double($dbu)}] [expr {$site_y / double($dbu)}]]]
  set inst [sta::sta_to_db_inst $buffer]
  if {$buffer eq "" || $inst eq "NULL"} { error "patch repair: insert_buffer inserted no $name ($reason)" }
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  name_buffer $inst $name
  set box [$inst getBBox]
  mark_occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  sum_tiles
  puts [format "patch repair: %s at (%.3f, %.3f), density %.2f; its place (%.3f, %.3f), density %.2f" $name \
    [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] $density \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [window_density $x $y]]
  dict set sites $name [list $site_x $site_y]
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
# BUFx4 near its mean place, as the patch gives each chain's run of 11 new
# flops a scan enable buffer of its own. One buffer for all of a net's taken
# loads (run repair-test-3: 38 scan enable pins spread over the core behind
# one BUFx4 beside the AXI slave) met the limit on estimates but missed it
# by up to 2.5 ps at the farthest pins after routing.
set group_loads [expr {[info exists ::env(REPAIR_GROUP_LOADS)] ? $::env(REPAIR_GROUP_LOADS) : 12}]
set split_distance [expr {round(([info exists ::env(REPAIR_SPLIT_UM)] ? $::env(REPAIR_SPLIT_UM) : 0) * $dbu)}]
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
    # With REPAIR_SPLIT_UM set, a group farther than that from its driver gets
    # its buffer halfway along, so that neither the driver nor the buffer
    # drives the whole length (a scan link of 104 um from an SDFHx1 missed by
    # 24 ps in the compact layout). The patch leaves it unset.
    lassign [center [$driver getInst]] driver_x driver_y
    if {$split_distance > 0 && abs($x - $driver_x) + abs($y - $driver_y) > $split_distance} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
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
# As in the patch: buffers near the pin, counted at 8 ps each, up to the flow's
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
# CLOCK PINS
# A register clock pin over the check's clock slew gets a buffer of the tree's
# own cell beside it, which then drives that pin alone. The compact layout's
# one such pin hung straight on a 35 um second-level net of a gated clock, and
# reached its clock about 50 ps before its neighbours behind their leaf buffers.
set clock_pins {}
foreach miss $misses {
  lassign $miss mode kind corner pin slack
  if {$kind eq "clock_slew"} { dict set clock_pins $pin $slack }
}
dict for {pin slack} $clock_pins {
  regexp {^(.*)/([A-Za-z]+)$} $pin -> inst_name pin_name
  lassign [center [find_inst $inst_name]] x y
  add_buffer [pin_object $pin] BUFx12_ASAP7_75t_L $x $y "clock pin slew at $pin ($slack ps over the check's limit)"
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
dict for {name site} $sites {
  lassign $site site_x site_y
  lassign [[$block findInst $name] getLocation] x y
  puts [format "patch repair: %s moved %.3f um in legalization" $name \
    [expr {(abs($x - $site_x) + abs($y - $site_y)) / double($dbu)}]]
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

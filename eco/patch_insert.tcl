source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH_PLAN)
source flow/geometry.tcl
source eco/patch_procs.tcl

# START STATE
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

# PATCH NETS
# Each net of the patch is a tap on a layout net, an output to a register's D
# pin or a port, a clock, or a new net.
set net_cells {}
set cell_nets {}
foreach {name master pins} $patch_cells {
  foreach {pin net} $pins {
    if {[dict exists $patch_clocks $net]} continue
    dict lappend net_cells $net $name
    dict lappend cell_nets $name $net
  }
}

# ANCHORS
# Where each tap and output sits in the layout. A tap found by function sits
# at its anchor register until its net is chosen.
set anchor {}
dict for {port spec} $patch_taps {
  lassign $spec kind what
  dict set anchor $port [center [find_inst $what]]
}
dict for {port spec} $patch_outputs {
  lassign $spec kind what
  if {$kind eq "d"} {
    dict set anchor $port [center [find_inst $what]]
  } else {
    set box [lindex [[lindex [[$block findBTerm $what] getBPins] 0] getBoxes] 0]
    dict set anchor $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# TARGET PLACES
# Every new cell goes to the mean place of its nets, with the taps and outputs
# fixed, until the places settle. Cells are then kept out of the sensor
# keep-out and the ring around it that placement holds at 65% density.
set xs {}
set ys {}
dict for {port point} $anchor { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
set start_point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set place {}
dict for {name nets} $cell_nets { dict set place $name $start_point }
for {set iteration 0} {$iteration < 200} {incr iteration} {
  set net_point {}
  dict for {net cells} $net_cells {
    if {[dict exists $anchor $net]} {
      dict set net_point $net [dict get $anchor $net]
      continue
    }
    set x 0
    set y 0
    foreach cell $cells { lassign [dict get $place $cell] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
    dict set net_point $net [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  }
  dict for {name nets} $cell_nets {
    set x 0
    set y 0
    foreach net $nets { lassign [dict get $net_point $net] nx ny; set x [expr {$x + $nx}]; set y [expr {$y + $ny}] }
    dict set place $name [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
  }
}
set ring_um 12.5
set ring [lmap value [list [expr {$keepout_x1 - $ring_um}] [expr {$keepout_y1 - $ring_um}] \
  [expr {$keepout_x2 + $ring_um}] [expr {$keepout_y2 + $ring_um}]] {expr {round($value * $dbu)}}]
lassign $ring ring_x1 ring_y1 ring_x2 ring_y2
set core [$block getCoreArea]
dict for {name point} $place {
  lassign $point x y
  if {$x > $ring_x1 && $x < $ring_x2 && $y > $ring_y1 && $y < $ring_y2} {
    set moves [list [list [expr {$x - $ring_x1}] $ring_x1 $y] [list [expr {$ring_x2 - $x}] $ring_x2 $y] \
      [list [expr {$y - $ring_y1}] $x $ring_y1] [list [expr {$ring_y2 - $y}] $x $ring_y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 2000, $y))}]
  dict set place $name [list $x $y]
}

# TAPS FOUND BY FUNCTION
# Of the nets that carry the function, the one whose driver is nearest to the
# patch cells that read it.
set tap_net {}
dict for {port spec} $patch_taps {
  lassign $spec kind what candidates
  if {$kind eq "qn" || $kind eq "d"} {
    set net [[[find_inst $what] findITerm [string toupper $kind]] getNet]
    if {$net eq "NULL"} { error "patch: $what has no net on [string toupper $kind]" }
    dict set tap_net $port $net
    continue
  }
  set x 0
  set y 0
  set readers [dict get $net_cells $port]
  foreach cell $readers { lassign [dict get $place $cell] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
  set x [expr {$x / [llength $readers]}]
  set y [expr {$y / [llength $readers]}]
  set best ""
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name for $port" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [center [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "patch: no driven net for $port" }
  dict set tap_net $port [lindex $best 1]
}

# CELLS
# Registers become scan flops under the changed netlist's names.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set new_flops {}
foreach {name master pins} $patch_cells {
  set odb_name [string map {[ \\[ ] \\]} $name]
  if {[string match DFFHQNx1_* $master]} {
    set inst [odb::dbInst_create $block $scan_master $odb_name]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] $odb_name]
  }
  if {$inst eq "NULL"} { error "patch: cannot create $name" }
  lassign [dict get $place $name] x y
  set master_object [$inst getMaster]
  $inst setLocation [expr {$x - [$master_object getWidth] / 2}] [expr {$y - [$master_object getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set new_insts $name $inst
}

# NETS
# A layout net gains one pin. Where the patch reads a tap more than once, a
# buffer beside its readers takes the tap.
set net_of {}
set tap_buffer [$db findMaster BUFx2_ASAP7_75t_L]
dict for {port net} $tap_net {
  set readers [dict get $net_cells $port]
  if {[llength $readers] == 1} {
    dict set net_of $port $net
    continue
  }
  set buffer [odb::dbInst_create $block $tap_buffer stall_patch_tap_[flat_name $port]]
  set local [odb::dbNet_create $block stall_patch_tap_[flat_name $port]_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local
  set x 0
  set y 0
  foreach cell $readers { lassign [dict get $place $cell] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
  $buffer setLocation [expr {$x / [llength $readers]}] [expr {$y / [llength $readers]}]
  $buffer setPlacementStatus PLACED
  dict set new_insts [$buffer getName] $buffer
  dict set net_of $port $local
}
set created 0
dict for {net cells} $net_cells {
  if {[dict exists $net_of $net]} continue
  dict set net_of $net [odb::dbNet_create $block stall_patch_net_[flat_name [string trim $net _]]]
  incr created
}

# OUTPUTS
# A register's D pin leaves its 1.1 net, which the patch now reads, for the
# patch output. An output port that was tied gets a port buffer, and the tie
# cell goes.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set swept {}
set rewired {}
dict for {port spec} $patch_outputs {
  lassign $spec kind what
  set net [dict get $net_of $port]
  if {$kind eq "d"} {
    dict set rewired $what 1
    set pin [[find_inst $what] findITerm D]
    $pin disconnect
    $pin connect $net
    continue
  }
  set port_net [[$block findBTerm $what] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} { error "patch: $what is driven by [$tie getName], not a tie" }
    $iterm disconnect
    set connected 0
    foreach pin [$tie getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { incr connected }
    }
    if {!$connected} {
      lappend swept [$tie getName]
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer stall_patch_output_[flat_name $what]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [dict get $anchor $port] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], $x))}]
  $buffer setLocation $x [expr {$y - [$port_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set new_insts [$buffer getName] $buffer
}

foreach {name master pins} $patch_cells {
  set inst [dict get $new_insts $name]
  foreach {pin net} $pins {
    if {[dict exists $patch_clocks $net]} continue
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
}

# CLOCKS
# A core register hangs on the nearest ungated leaf of clk_core, and the
# slave's registers on the nearest leaf of its data clock. A leaf takes sinks
# up to 20, against at most 15 in the 1.1 tree.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc ungated_from {net port} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set data_net [[[find_inst [dict get $patch_clocks data_clock]] findITerm CLK] getNet]
set data_root [[[leaf_driver $data_net] findITerm A] getNet]
set leaves {core {} data {}}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_core_regs [$net getName]] && [ungated_from $net clk_core]} {
    dict lappend leaves core $net
  }
}
foreach iterm [$data_root getITerms] {
  if {[$iterm isInputSignal]} { dict lappend leaves data [[[$iterm getInst] findITerm Y] getNet] }
}
set added_sinks {}
foreach domain {core data} {
  foreach net [dict get $leaves $domain] { dict set added_sinks [$net getName] [expr {[llength [$net getITerms]] - 1}] }
}
set clock_of {}
foreach {name master pins} $patch_cells {
  set clock_pin ""
  foreach {pin net} $pins { if {[dict exists $patch_clocks $net]} { set clock_pin [list $pin $net] } }
  if {$clock_pin eq ""} continue
  lassign $clock_pin pin port
  set domain [expr {$port eq "clock" ? "core" : "data"}]
  lassign [dict get $place $name] x y
  set best ""
  foreach net [dict get $leaves $domain] {
    if {[dict get $added_sinks [$net getName]] >= 20} continue
    lassign [center [leaf_driver $net]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "patch: no $domain clock leaf for $name" }
  set leaf [lindex $best 1]
  [[dict get $new_insts $name] findITerm $pin] connect $leaf
  dict incr added_sinks [$leaf getName]
  dict set clock_of $name [list [$leaf getName] [expr {[lindex $best 0] / double($dbu)}]]
}
set used_leaves [lsort -unique [lmap {name clock} $clock_of {lindex $clock 0}]]
puts "patch clock: [dict size $clock_of] new sinks on [llength $used_leaves] leaves"

# SCAN CHAINS
# Chains 0 to 6 take an equal share of the new core registers and chain 7 the
# slave's. Each share is spliced in as one run ahead of the chain flop nearest
# to it, ordered by a nearest-neighbour walk.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] != 1} break
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}
set core_new {}
set data_new {}
foreach inst $new_flops {
  if {[lindex [dict get $clock_of [raw_name [$inst getName]]] 0] in [lmap n [dict get $leaves data] {$n getName}]} {
    lappend data_new $inst
  } else {
    lappend core_new $inst
  }
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} { dict set chains $chain [chain_flops $chain] }
set share {}
for {set chain 0} {$chain < 7} {incr chain} { dict set share $chain {} }
set per_chain [expr {int(ceil([llength $core_new] / 7.0))}]
set pairs {}
foreach inst $core_new {
  lassign [center $inst] x y
  for {set chain 0} {$chain < 7} {incr chain} {
    set near ""
    foreach flop [dict get $chains $chain] {
      lassign [center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$near eq "" || $distance < $near} { set near $distance }
    }
    lappend pairs [list $near $chain $inst]
  }
}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance chain inst
  if {[dict exists $assigned [$inst getName]] || [llength [dict get $share $chain]] >= $per_chain} continue
  dict lappend share $chain $inst
  dict set assigned [$inst getName] $chain
}
dict set share 7 $data_new

set chain_report {}
dict for {chain members} $share {
  if {![llength $members]} continue
  set x 0
  set y 0
  foreach inst $members { lassign [center $inst] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set best ""
  foreach flop [dict get $chains $chain] {
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $flop] }
  }
  set next_flop [lindex $best 1]
  dict set rewired [raw_name [$next_flop getName]] 1
  set si [$next_flop findITerm SI]
  set previous [$si getNet]
  # The chain's scan enable net takes one buffer for the run, beside it,
  # since eleven more pins on it broke the slew limit (383.5 ps against 320
  # after the first routing of the patch).
  # The repair's self-test (make patch-repair-selftest) leaves the buffer out
  # to give the routed patch those slew misses.
  if {[info exists ::env(PATCH_SELFTEST_SKIP)] && $::env(PATCH_SELFTEST_SKIP) eq "scan_enable_buffers"} {
    set scan_enable [[$next_flop findITerm SE] getNet]
  } else {
    set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] stall_patch_scan_enable_$chain]
    set scan_enable [odb::dbNet_create $block stall_patch_scan_enable_${chain}_net]
    [$enable_buffer findITerm A] connect [[$next_flop findITerm SE] getNet]
    [$enable_buffer findITerm Y] connect $scan_enable
    $enable_buffer setLocation $x $y
    $enable_buffer setPlacementStatus PLACED
    dict set new_insts [$enable_buffer getName] $enable_buffer
  }
  lassign [center $next_flop] x y
  set order {}
  set left $members
  while {[llength $left]} {
    set best ""
    foreach inst $left {
      lassign [center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    set inst [lindex $best 1]
    set order [linsert $order 0 $inst]
    set left [lsearch -all -inline -not -exact $left $inst]
    lassign [center $inst] x y
  }
  $si disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
  }
  $si connect $previous
  lappend chain_report "chain $chain: [llength $order] new flops ahead of [$next_flop getName]"
}
foreach line $chain_report { puts "patch scan: $line" }

# LEGALIZATION
# Only the new cells may move.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $new_insts [raw_name [$inst getName]]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
set displacement {}
dict for {name inst} $new_insts {
  if {![dict exists $place $name]} continue
  lassign [dict get $place $name] x y
  lassign [center $inst] cx cy
  lappend displacement [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
}
puts [format "patch placement: %d new cells, mean move from target %.1f um, largest %.1f um" \
  [dict size $new_insts] [expr {[tcl::mathop::+ {*}$displacement] / [llength $displacement]}] \
  [tcl::mathfunc::max {*}$displacement]]

# RECORD
set channel [open $::env(PATCH_REPORT) w]
puts $channel "# tap: patch input, layout net, pins on it now (driver included), patch cells that read it"
dict for {port net} $tap_net {
  puts $channel "tap\t$port\t[$net getName]\t[llength [$net getITerms]]\t[llength [dict get $net_cells $port]]"
}
dict for {name clock} $clock_of { puts $channel "clock\t$name\t[lindex $clock 0]\t[format %.1f [lindex $clock 1]]" }
foreach line $chain_report { puts $channel "scan\t$line" }
foreach name $swept { puts $channel "swept\t$name" }
dict for {name inst} $new_insts {
  lassign [center $inst] x y
  puts $channel [format "cell\t%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
puts "patch cells: [dict size $new_insts] added ([llength $new_flops] registers), [llength $swept] tie cells swept, $created new nets"

# REROUTED NETS
# Every net with a pin on a new cell, and every signal net of a cell that
# abuts a new or removed one, since the router picks the access points of a
# run of abutting cells together. Clock nets that gained sinks are among the
# first kind.
set changed {}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
  }
}
set end_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set end_box [$inst getName] [list [$box xMin] [$box yMin] [$box xMax]]
}
set runs_before [abutting_runs $start_box]
set runs_after [abutting_runs $end_box]
set affected {}
foreach name [concat [lmap inst [dict values $new_insts] {$inst getName}] $swept] {
  foreach runs [list $runs_after $runs_before] {
    if {[dict exists $runs $name]} {
      foreach member [dict get $runs $name] { dict set affected $member 1 }
    }
  }
}
set rerouted {}
dict for {name net} $changed { reroute $net }

# Kept wires over a new cell (wires_over in eco/patch_procs.tcl).
set crossing [wires_over [dict values $new_insts]]
puts "patch nets: $crossing kept wires cross a new cell on M1 to M3 and are routed again"
foreach name [dict keys $affected] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $new_insts [raw_name $name]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { reroute $net }
  }
}
set run_nets [dict size $rerouted]

# Wires cut on a pin at a gcell line (cut_on_pin in eco/patch_procs.tcl).
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] { dict set grid_x $x 1 }
set grid_y {}
foreach y [$grid getGridY] { dict set grid_y $y 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[cut_on_pin $net]} { reroute $net }
}
puts "patch nets: [dict size $changed] with a new pin or a new net, [dict size $rerouted] rerouted\
  ([expr {$run_nets - [dict size $changed]}] more on [dict size $affected] cells in abutting runs,\
  [expr {[dict size $rerouted] - $run_nets}] cut on a pin)"
global_route -end_incremental

# TIMING BEFORE ROUTING
# Nets whose pins the patch changed are timed on global-route estimates, every
# other net on the start's extraction.
set ::clock_tree_built 1
read_sdc constraints/narva_prn.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set base [file rootname $::env(ECO_OUTPUT)]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
proc time_patch {} {
  global changed base python
  estimate_parasitics -global_routing
  set channel [open ${base}_changed_nets.txt w]
  foreach name [dict keys $changed] { puts $channel $name }
  close $channel
  exec $python eco/spef_drop.py $::env(SPEF_FILE) ${base}_kept.spef ${base}_changed_nets.txt >@ stdout
  foreach corner $::env(CORNERS) { read_spef -corner $corner ${base}_kept.spef }
}
proc hold_violators {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $margin -corner fast] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}
time_patch
puts [format "patch timing before routing: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# HOLD
# The slave's data clock reaches its registers about 110 ps before clk_core
# reaches the readback register at the fast corner, so the new counter select,
# decoded from the read address, is too fast into the readback register. In
# the first round the address taps get a chain of buffers, which serves every
# bit at once. A scan link whose ends sit on different leaves, and any endpoint
# left after the first round, gets buffers at its pin. Each buffer is placed
# beside its load and counted at 8 ps.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers {}
set address_taps [lsearch -all -inline -glob [dict keys $net_of] readback_address_n*]

for {set round 1} {$round <= 4} {incr round} {
  set violators [hold_violators $hold_margin]
  puts "patch hold round $round: [llength $violators] endpoints under $hold_margin ps at the fast corner"
  if {![llength $violators]} break
  set repairs 0
  set register_worst ""
  set pins {}
  foreach violator $violators {
    lassign $violator pin slack
    regexp {^(.*)/[^/]+$} $pin -> inst_name
    if {$slack >= 0 && ![dict exists $new_insts $inst_name] && ![dict exists $rewired $inst_name]} continue
    puts [format "  %s %.1f" $pin $slack]
    incr repairs
    if {$round == 1 && [string match core.readback.readback_data*/D $pin]} {
      if {$register_worst eq "" || $slack < $register_worst} { set register_worst $slack }
    } elseif {[string match */SI $pin] || [string match */D $pin]} {
      lappend pins [list $pin $slack]
    } else {
      puts "PATCH STOP: hold fails at $pin, which the patch does not repair"
      exit 1
    }
  }
  if {!$repairs} break
  global_route -start_incremental
  set inserted {}
  if {$register_worst ne ""} {
    set count [expr {int(ceil(($hold_margin - $register_worst) / 8.0))}]
    foreach port $address_taps {
      for {set i 0} {$i < $count} {incr i} {
        set net [dict get $net_of $port]
        set driver [$net getFirstOutput]
        lassign [center [$driver getInst]] x y
        set name stall_patch_hold_[llength $hold_buffers]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name \
          -net_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        name_buffer [sta::sta_to_db_inst $buffer] $name
        lappend hold_buffers $name
        lappend inserted $name
      }
    }
  }
  foreach item $pins {
    lassign $item pin slack
    set count [expr {int(ceil(($hold_margin - $slack) / 8.0))}]
    regexp {^(.*)/([A-Z]+)$} $pin -> inst_name pin_name
    for {set i 0} {$i < $count} {incr i} {
      lassign [center [find_inst $inst_name]] x y
      set name stall_patch_hold_[llength $hold_buffers]
      set buffer [insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      name_buffer [sta::sta_to_db_inst $buffer] $name
      lappend hold_buffers $name
      lappend inserted $name
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $inserted [$inst getName]] < 0} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set runs [abutting_runs $boxes]
  foreach name $inserted {
    set inst [$block findInst $name]
    dict set new_insts $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] $net; reroute $net }
    }
    foreach member [dict get $runs $name] {
      foreach iterm [[$block findInst $member] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { reroute $net }
      }
    }
  }
  set crossing [wires_over [lmap name $inserted {$block findInst $name}]]
  puts "patch hold round $round: $crossing more kept wires cross a new buffer"
  global_route -end_incremental
  time_patch
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "patch timing after %d hold buffers: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [llength $hold_buffers] $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast
set patch_pins [get_pins -of_objects [get_cells {stall_patch_* core.stalls.* core.admission.stall_other_cause*}] \
  -filter "direction == input"]
report_checks -path_delay max -through $patch_pins -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -through $patch_pins -corner fast -format full_clock_expanded -fields {slew cap fanout}
foreach corner $::env(CORNERS) {
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}

set channel [open $::env(PATCH_REPORT) a]
foreach name $hold_buffers {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  puts $channel [format "hold\t%s\t%s\t%.2f\t%.2f" $name [[[$inst findITerm Y] getNet] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
puts "patch nets rerouted in all: [dict size $rerouted]"
write_db ${base}_grt.odb
write_sdc -no_timestamp ${base}.sdc
if {$setup < 0 || $hold < 0} {
  puts "PATCH STOP: setup or hold is not met before routing, so the patch is not routed"
  exit 1
}

# DETAILED ROUTING
route_patch ${base}_grt.odb $::env(ECO_OUTPUT) patch

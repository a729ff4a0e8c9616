set block [ord::get_db_block]

# Leaf nets of the tree under a clock port: the nets behind clock buffers and
# inverters that reach register clock pins. Gated branches are left out.
proc tree_leaves {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the
# net one level above the nearest leaf buffer of its clock's register tree. A
# pin hung straight on a leaf net lagged its flops by about 140 ps at the fast
# corner, because of its 25 fF load at the end of a long branch. A buffer level
# with the leaves still lagged them by about 45 ps, since it drives the SRAM's
# clock pins more slowly than a leaf drives its flops, and each SRAM input then
# needed hold buffers. The SRAM paths have over 150 ps of setup slack to give.
set sram_pins {}
foreach entry $::sram_clock_pins {
  dict lappend sram_pins [[[lindex $entry 0] getInst] getName] $entry
}
set leaves {}
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name entries} $sram_pins {
  lassign [lindex $entries 0] iterm port
  if {![dict exists $leaves $port]} { dict set leaves $port [tree_leaves $port] }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign [[driver_of $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[driver_of $best] findITerm A] getNet]
  set parent [driver_of $feed]
  if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
    set feed [[$parent findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries { [lindex $entry 0] connect $net }
  set macro [[$iterm getInst] getBBox]
  if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
    set pin_x [expr {[$macro xMin] - [$clock_buffer getWidth] - [$block getDbUnitsPerMicron]}]
  } else {
    set pin_x [expr {[$macro xMax] + [$block getDbUnitsPerMicron]}]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "$name: [llength $entries] clock pins on clkbuf_sram_$index, fed from [$feed getName]"
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean latency of the core's crossing registers less that of the AXI ones,
# each at launch where a path between the clocks starts in its domain and at
# capture where it ends there.
proc latency_gap {} {
  set sum {clk_core 0.0 clk_axi 0.0}
  set count {clk_core 0 clk_axi 0}
  foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 10000 -endpoint_path_count 1] {
      dict set sum $launch [expr {[dict get $sum $launch] + [$path_end source_clk_latency]}]
      dict incr count $launch
      dict set sum $capture [expr {[dict get $sum $capture] + [$path_end target_clk_delay]}]
      dict incr count $capture
    }
  }
  set core [expr {[dict get $sum clk_core] / max(1, [dict get $count clk_core])}]
  set axi [expr {[dict get $sum clk_axi] / max(1, [dict get $count clk_axi])}]
  puts [format "Crossing registers: clk_core %.1f ps, clk_axi %.1f ps" [expr {$core * 1e12}] [expr {$axi * 1e12}]]
  return [expr {$core - $axi}]
}

# AXI TREE BALANCE
# The AXI domain has a few dozen flops, so its tree is much shorter than the
# core's. Buffers at its root delay it until the crossing registers of both
# domains see the same mean latency, within half a buffer delay. Otherwise
# every path from the core to the AXI slave would lose the difference.
set axi_port [$block findBTerm clk_axi]
set pin_box [[lindex [$axi_port getBPins] 0] getBBox]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set step 0.0
set added 0
set gap [latency_gap]
while {$gap > $step / 2 && $added < 40} {
  set root [$axi_port getNet]
  set sinks [$root getITerms]
  set delayed [odb::dbNet_create $block clk_axi_delayed_$added]
  $delayed setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $delayed
  }
  set buffer [odb::dbInst_create $block $delay_master clk_axi_delay_$added]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [expr {[$pin_box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set next [latency_gap]
  set step [expr {$gap - $next}]
  set gap $next
  incr added
}
puts "clk_axi delay buffers: $added"

source flow/scan_restitch.tcl

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which the SDC can find only
# now that the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

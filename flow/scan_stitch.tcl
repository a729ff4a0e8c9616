set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

proc place_near {inst bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Removes a net that has lost its last load, and the tie cells or buffers
# that only drove it.
proc remove_dead {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# SCAN FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
if {[lsort [dict keys $domains]] ne {clk_axi clk_core}} {
  error "scan flops in clock domains [dict keys $domains], expected clk_core and clk_axi"
}

# CHAIN ORDER
# Chains 0 to 6 share the clk_core flops in equal parts, chain 7 takes the
# clk_axi flops. Each chain takes a horizontal band of the placement and runs
# east and back west through it in four lanes, so that it starts and ends near
# its west-edge scan pins.
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

proc lane_order {flops} {
  set order {}
  set lane 0
  foreach lane_flops [split_even [lsort -integer -index 2 $flops] 4] {
    set east [lsort -integer -index 1 $lane_flops]
    lappend order {*}[expr {$lane % 2 ? [lreverse $east] : $east}]
    incr lane
  }
  return $order
}

set chains {}
foreach band [split_even [lsort -integer -index 2 [dict get $domains clk_core]] 7] {
  lappend chains [lane_order $band]
}
lappend chains [lane_order [dict get $domains clk_axi]]

# STITCH
# scan_in feeds the first SI through a port buffer. Each later SI takes the
# QN net of the flop before it, and the last QN drives scan_out through a
# port buffer in place of the constant that the RTL ties there.
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lmap flop [lindex $chains $chain] {lindex $flop 0}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $source
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer $scan_in

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead $tied
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  place_near $buffer $scan_out

  puts [format "Scan chain %d: %s, %d flops" $chain [expr {$chain < 7 ? "clk_core" : "clk_axi"}] [llength $flops]]
}

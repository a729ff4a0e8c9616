set block [ord::get_db_block]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, and about half
# of their hops joined flops on different leaf buffers, with 30 to 55 ps of
# skew at the fast corner. Each such hop needed hold buffers. Now that the
# tree is built, each chain keeps its flops, its first and its last flop, and
# visits its flops one leaf net at a time, in the order in which the leaves
# first appear along the old chain.
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The SI pins and the scan-out buffers that a net reaches through buffers.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads $iterm }
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend loads $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $loads
}

# Removes buffers that drive nothing any more.
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![is_buffer $driver]} { return }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set hops_before 0
set hops_after 0
for {set chain 0} {$chain < 8} {incr chain} {
  set start [[$block findInst scan_in_buffer_$chain] findITerm Y]
  set flops {}
  set net [$start getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan loads after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_scan_flop $inst]} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }

  # Leaf groups in order of first appearance, the fixed ends aside
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set order [list $first]
  dict for {leaf members} $groups {
    while {[llength $members]} {
      lassign [[lindex $order end] getLocation] x0 y0
      set best 0
      set best_distance ""
      set index 0
      foreach flop $members {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend order [lindex $members $best]
      set members [lreplace $members $best $best]
    }
  }
  lappend order $last

  # Rewire every SI but the first
  set previous_clock ""
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} { incr hops_before }
    set previous_clock $clock
  }
  set previous $first
  foreach flop [lrange $order 1 end] {
    set si [$flop findITerm SI]
    set old [$si getNet]
    set source [[$previous findITerm QN] getNet]
    if {$old ne $source} {
      $si disconnect
      $si connect $source
      remove_unloaded $old
    }
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} { incr hops_after }
    set previous $flop
  }
  puts [format "Scan chain %d: %d flops in %d leaf groups" $chain [llength $flops] [expr {[dict size $groups]}]]
}
puts "Scan hops between leaf nets: $hops_before before, $hops_after after"

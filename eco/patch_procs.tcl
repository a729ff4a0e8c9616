# Procedures shared by the patch (eco/patch_insert.tcl) and its repair after
# routing (eco/patch_repair.tcl). Both scripts run at global scope, so the
# globals named here are theirs: rerouted (nets whose wires were destroyed)
# and grid_x, grid_y (the gcell lines).

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "patch: no instance $name" }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc raw_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc flat_name {name} {
  return [regsub -all {[\[\]]} $name _]
}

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

proc reroute {net} {
  global rerouted
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} return
  if {[$net getSigType] in {POWER GROUND}} return
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] $net
}

# A kept wire that crosses a new cell on M1 to M3 shorts with it, and the
# router does not take such a wire up by itself (the first routing of this
# patch stayed at 26 shorts and end-of-line errors on kept wires over new
# cells, then diverged). Every such net is routed again.
proc wires_over {insts} {
  global rerouted
  set tile 5000
  set tiles {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
      for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
        dict lappend tiles "$tx,$ty" [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set low_layers {M1 M2 M3 V1 V2 V3}
  set found 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
          || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
        set previous ""
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        continue
      }
      set layer [$decoder getLayer]
      if {$layer eq "NULL" || [lsearch -exact $low_layers [$layer getName]] < 0} {
        set previous $point
        continue
      }
      lassign $point x y
      if {$previous eq ""} { set previous $point }
      lassign $previous px py
      set sx1 [expr {min($x, $px) - 40}]; set sx2 [expr {max($x, $px) + 40}]
      set sy1 [expr {min($y, $py) - 40}]; set sy2 [expr {max($y, $py) + 40}]
      for {set tx [expr {$sx1 / $tile}]} {!$hit && $tx <= $sx2 / $tile} {incr tx} {
        for {set ty [expr {$sy1 / $tile}]} {!$hit && $ty <= $sy2 / $tile} {incr ty} {
          if {![dict exists $tiles "$tx,$ty"]} continue
          foreach box [dict get $tiles "$tx,$ty"] {
            lassign $box x1 y1 x2 y2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} { set hit 1; break }
          }
        }
      }
      set previous $point
    }
    odb::delete_dbWireDecoder $decoder
    if {$hit} {
      reroute $net
      incr found
    }
  }
  return $found
}

# A wire cut by the router on top of a pin at a gcell line makes the next
# routing stop with DRT-1231 (see eco/timing_round.tcl), so such nets are
# routed again too.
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

# insert_buffer appends a number to the names it is given.
proc name_buffer {inst name} {
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
}

# DETAILED ROUTING
# As in a timing round: each attempt runs in a process of its own on the
# globally routed database (eco/route_round.tcl). An attempt that stops on a
# pin without an access point (exit code 2) has named the net to route again.
proc route_patch {grt_odb output label} {
  set ::env(ECO_ROUTE_INPUT) $grt_odb
  set ::env(ECO_OUTPUT) $output
  set ::env(ECO_REROUTE_FILE) [file rootname $output].reroute
  file delete -force $::env(ECO_REROUTE_FILE) $output
  set route_script eco/route_round.tcl
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    set failed [catch {
      exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $route_script >@ stdout 2>@ stderr
    } message options]
    puts [format "%s route attempt %d: %.1f min" $label $attempt [expr {([clock seconds] - $start) / 60.0}]]
    if {!$failed} break
    set code [lindex [dict get $options -errorcode] 2]
    if {$code != 2 || $attempt >= 4} { error "$label: detailed routing failed ($message)" }
  }
  if {![file exists $output]} { error "$label: the routed database was not written" }
}

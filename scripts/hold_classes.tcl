# Counts the hold buffers of a database by the class of path that they sit on.
# A buffer is classed by the first rule that matches, in this order: its chain
# of hold buffers starts at an input port or a port buffer, starts at an SRAM
# output, ends at an output port, an SRAM input, a scan input or a reset
# synchronizer, or ends at a flop's D pin directly. The rest sit behind a
# flop's output ahead of logic.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Loads past the chain of hold buffers
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend nets [pin_net [$iterm getInst] 1]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
  }
  return $loads
}

# Driver ahead of the chain of hold buffers
proc chain_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_hold [$driver getInst]]} { return $driver }
    set net [pin_net [$driver getInst] 0]
  }
}

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

set counts {}
foreach class {"port input" "SRAM output" "port output" "SRAM input" "scan SI" "reset synchronizer" "flop D" "flop output to logic" "other"} {
  dict set counts $class 0
}
set total 0
set listing ""
if {[info exists ::env(HOLD_CLASS_FILE)]} {
  set listing [open $::env(HOLD_CLASS_FILE) w]
}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set source [chain_source [pin_net $inst 0]]
  set loads [chain_loads [pin_net $inst 1]]
  set class ""
  if {$source eq ""} {
    set class other
  } elseif {[is_bterm $source]} {
    set class "port input"
  } elseif {[string match input* [[$source getInst] getName]]} {
    set class "port input"
  } elseif {[[[$source getInst] getMaster] isBlock]} {
    set class "SRAM output"
  }
  if {$class eq ""} {
    foreach load $loads {
      if {[is_bterm $load]} { set class "port output"; break }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} { set class "SRAM input"; break }
      if {[[$load getMTerm] getName] eq "SI"} { set class "scan SI"; break }
      if {[regexp {reset_(sync|delay)} [$load_inst getName]]} { set class "reset synchronizer"; break }
    }
  }
  if {$class eq ""} {
    foreach load $loads {
      if {![is_bterm $load] && [[[$load getInst] getMaster] isSequential]} { set class "flop D"; break }
    }
  }
  if {$class eq ""} {
    set class [expr {[[[$source getInst] getMaster] isSequential] ? "flop output to logic" : "other"}]
  }
  dict incr counts $class
  if {$listing ne ""} { puts $listing "[$inst getName]\t$class" }
}
if {$listing ne ""} { close $listing }

puts "Hold buffers by path class"
dict for {class count} $counts {
  puts [format "  %-22s %6d" $class $count]
}
puts [format "  %-22s %6d" total $total]
if {$total == 0} {
  puts "hold_classes: no hold buffer found in $::env(ODB_FILE)"
  exit 1
}

source flow/geometry.tcl

# Instances of a master in slot order: by the indexes in brackets in their
# names (generate loops), else by every number in the name.
proc macros_in_order {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    set key [regexp -all -inline {\[(\d+)\]} $name]
    set key [lmap {match index} $key {set index}]
    if {![llength $key]} { set key [regexp -all -inline {\d+} $name] }
    lappend found [list $key $name]
  }
  set ordered [lsort -command {apply {{a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
      if {$x eq ""} { return -1 }
      if {$y eq ""} { return 1 }
      if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare [lindex $a 1] [lindex $b 1]]
  }}} $found]
  return [lmap entry $ordered {lindex $entry 1}]
}

# CHECKPOINT COLUMN
# SRAM 0 at the top. MY puts the pins on the east side, toward the map.
set checkpoint [macros_in_order fakeram7_64x28]
if {[llength $checkpoint] != $checkpoint_count} {
  error "expected $checkpoint_count fakeram7_64x28, found [llength $checkpoint]"
}
set y [expr {$checkpoint_y2 - $checkpoint_pitch}]
foreach name $checkpoint {
  place_macro -macro_name $name -location [list $checkpoint_x1 $y] -orientation MY -exact
  set y [expr {$y - $checkpoint_pitch}]
}

# HISTORY COLUMNS
# Slot 0 at the north of the inner column. R0 puts the pins on the west side.
set history [macros_in_order fakeregfile_64x64]
if {[llength $history] != 2 * $history_rows} {
  error "expected [expr {2 * $history_rows}] fakeregfile_64x64, found [llength $history]"
}
for {set slot 0} {$slot < [llength $history]} {incr slot} {
  set x [expr {$slot < $history_rows ? $history_inner_x1 : $history_outer_x1}]
  set y [expr {$history_y2 - ($slot % $history_rows + 1) * $history_pitch}]
  place_macro -macro_name [lindex $history $slot] -location [list $x $y] -orientation R0 -exact
}

# TIE CELLS
# The tie repair in the floorplan step puts each tie cell at its load, which
# has no place yet, so they all pile up at the core origin. They are left to
# the global placer instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst isPlaced]} { $inst setPlacementStatus UNPLACED }
}

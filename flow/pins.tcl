source flow/geometry.tcl

# Bits [W*i+W-1 : W*i] of each bus, for every field i that belongs to slot s.
# A bus is {name width fields_per_slot}.
proc slot_bits {slot buses} {
  set bits {}
  foreach bus $buses {
    lassign $bus name width fields
    for {set field [expr {$slot * $fields}]} {$field < ($slot + 1) * $fields} {incr field} {
      for {set bit [expr {$width * $field}]} {$bit < $width * ($field + 1)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}

proc bus_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
        lappend found [list $index [$bterm getName]]
      } elseif {[$bterm getName] eq $name} {
        lappend found [list 0 $name]
      }
    }
    foreach entry [lsort -integer -index 0 $found] { lappend bits [lindex $entry 1] }
  }
  return $bits
}

# Spreads pins evenly over one edge between two coordinates, each on the
# nearest free track of its layer.
proc place_edge {pins side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length 0.192
  set step [expr {($to - $from) / double([llength $pins])}]
  set used {}
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set track [lsearch -sorted -integer -bisect $tracks [expr {round($position * $dbu)}]]
    while {[lindex $tracks $track] in $used} { incr track }
    set coordinate [lindex $tracks $track]
    lappend used $coordinate
    set along [expr {$coordinate / double($dbu)}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    if {$side in {north south}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# DECODE, NORTH
# Slot fields west to east, with the handshake between slots 3 and 4.
set decode_fields {
  {dec_op_valid 1 1} {dec_dst_write 1 1} {dec_dst_merge 1 1} {dec_dst_index 5 1}
  {dec_src_valid 1 3} {dec_src_index 5 3} {dec_flag_read 1 1} {dec_flag_write 1 1} {dec_checkpoint 1 1}
}
set decode_pins {}
for {set slot 0} {$slot < 8} {incr slot} {
  if {$slot == 4} { lappend decode_pins dec_valid dec_ready }
  lappend decode_pins {*}[slot_bits $slot $decode_fields]
}
place_edge $decode_pins north M5 $logic_x1 $logic_x2

# DISPATCH, SOUTH
set dispatch_fields {
  {disp_op_valid 1 1} {disp_src_tag 8 3} {disp_src_ready 1 3} {disp_old_tag 8 1} {disp_merge_ready 1 1}
  {disp_new_tag 8 1} {disp_flag_src_tag 7 1} {disp_flag_src_ready 1 1} {disp_flag_old_tag 7 1} {disp_flag_new_tag 7 1}
}
set dispatch_pins {}
for {set slot 0} {$slot < 8} {incr slot} {
  if {$slot == 4} { lappend dispatch_pins {*}[bus_bits {disp_valid disp_group}] }
  lappend dispatch_pins {*}[slot_bits $slot $dispatch_fields]
}
place_edge $dispatch_pins south M5 $logic_x1 $logic_x2

# REORDER BUFFER AND WRITEBACK, EAST
# On M6, because the history columns block M4 along nearly the whole edge.
set rob_pins [bus_bits {rob_commit_valid rob_commit_ready rob_commit_mask rob_flush_valid rob_flush_walk
  rob_flush_group rob_flush_slot rob_flush_keep}]
set writeback_pins [bus_bits {wb_pred_valid wb_pred_tag wb_flag_valid wb_flag_tag}]
set east_mid [expr {($history_y1 + $history_y2) / 2}]
place_edge [lreverse $rob_pins] east M6 $east_mid $history_y2
place_edge [lreverse $writeback_pins] east M6 $history_y1 $east_mid

# AXI4-LITE, WEST
# On M4 in the upper quarter, beside the slave in the north-west corner.
set axi_pins [bus_bits {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp}]
set quarter [expr {($core_y2 - $core_y1) / 4}]
place_edge [lreverse $axi_pins] west M4 [expr {$core_y2 - $quarter}] $core_y2

# CLOCKS, RESETS AND TEST, WEST
# On M4 in the lower quarter, below the checkpoint column.
set test_pins [bus_bits {clk_axi rst_axi_n clk_core rst_core_n test_mode scan_en}]
for {set chain 0} {$chain < 8} {incr chain} { lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge [lreverse $test_pins] west M4 $core_y1 [expr {$core_y1 + $quarter}]

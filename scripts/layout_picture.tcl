read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYERS SHOWN
# Cells, SRAMs, blockages and pins only. The M8 and M9 mesh covers the whole
# die and would hide the placement, so routing and supply nets are left out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# HIGHLIGHT
# PICTURE_HIGHLIGHT names instance patterns to mark, such as the cells of a
# functional ECO.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}

# A window that has never been shown has no size, so the area is given.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

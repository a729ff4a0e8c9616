source flow/geometry.tcl

# SENSOR KEEP-OUT
# A placement blockage keeps cells out and cuts the rows, so no M1 or M2 rail
# is drawn there either. M1 to M3 are blocked for routing.
set box [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

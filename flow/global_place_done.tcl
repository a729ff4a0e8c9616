# DENSITY BLOCKAGES
# The partial blockages only steer global placement. Detailed placement would
# take them as hard and reject the taps inside them, so they go now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

source flow/scan_stitch.tcl

# SUPPLY PINS
# Port, repair and scan buffers added since the floorplan get their supplies.
global_connect

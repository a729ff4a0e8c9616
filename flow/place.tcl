source flow/geometry.tcl

# DENSITY BESIDE THE KEEP-OUT
# Every destination tag crosses the middle of the block next to the sensor,
# so the cells within 12 um of the keep-out are spread thinner to leave room
# for their wires. The global placer fills a partial blockage to only about
# half its limit, so 65% gives roughly two thirds of the density around it.
set ring 12.0
create_blockage -region [list [expr {$keepout_x1 - $ring}] [expr {$keepout_y1 - $ring}] \
  [expr {$keepout_x2 + $ring}] [expr {$keepout_y2 + $ring}]] -max_density 65

# KEEP-OUT EDGE
# Global placement left 19 cells over the keep-out's edge, covering 1.07% of
# it, in the standard outline (run release-6). A 1 um frame at 1% density
# around the keep-out holds them off. It goes with the other partial
# blockages after global placement, so legalization sees only the keep-out.
set edge 1.0
foreach frame [list \
  [list [expr {$keepout_x1 - $edge}] [expr {$keepout_y1 - $edge}] $keepout_x1 [expr {$keepout_y2 + $edge}]] \
  [list $keepout_x2 [expr {$keepout_y1 - $edge}] [expr {$keepout_x2 + $edge}] [expr {$keepout_y2 + $edge}]] \
  [list $keepout_x1 [expr {$keepout_y1 - $edge}] $keepout_x2 $keepout_y1] \
  [list $keepout_x1 $keepout_y2 $keepout_x2 [expr {$keepout_y2 + $edge}]]] {
  create_blockage -region $frame -max_density 1
}

# SRAM CHANNELS
# The 5 um channels west of the history columns are left to pin access and hold buffers.
create_blockage -region [list [expr {$history_inner_x1 - $history_channel}] $history_y1 \
  $history_inner_x1 $history_y2] -max_density 30
create_blockage -region [list [expr {$history_inner_x1 + $history_width}] $history_y1 \
  $history_outer_x1 $history_y2] -max_density 30

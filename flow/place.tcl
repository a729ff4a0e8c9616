source flow/geometry.tcl

# DENSITY BESIDE THE KEEP-OUT
# Every destination tag crosses the middle of the block next to the sensor,
# so the cells within 12 um of the keep-out are spread thinner to leave room
# for their wires. The global placer fills a partial blockage to only about
# half its limit, so 65% gives roughly two thirds of the density around it.
set ring 12.0
create_blockage -region [list [expr {$keepout_x1 - $ring}] [expr {$keepout_y1 - $ring}] \
  [expr {$keepout_x2 + $ring}] [expr {$keepout_y2 + $ring}]] -max_density 65

# SRAM CHANNELS
# The 5 um channels west of the history columns are left to pin access and hold buffers.
create_blockage -region [list [expr {$history_inner_x1 - $history_channel}] $history_y1 \
  $history_inner_x1 $history_y2] -max_density 30
create_blockage -region [list [expr {$history_inner_x1 + $history_width}] $history_y1 \
  $history_outer_x1 $history_y2] -max_density 30

======================================================
route-2: clock tree and global route with both fixes
======================================================

Second run past placement, at commit 5a8492a (the RTL of 5c20bb8, the checkpoint SRAMs 0.48 um apart and each SRAM
clocked through its own buffer from the register tree), from synthesis with 8 threads.

The clock tree hung each SRAM on a leaf of the register tree (``clkbuf_sram_0`` to ``clkbuf_sram_14``). The repair
after the tree found 1,528 hold endpoints and inserted 3,579 hold buffers (route-1: 3,946), and ended at +17.64 ps
setup and +10.00 ps hold with no negative slack.

Global routing ended with no overflow (26.7% usage, M2 47.0%). Its repair inserted 197 more hold buffers, and the
global-route report shows a worst setup slack of +0.28 ps, no negative slack and no hold violation, so the
fast-corner hold miss of route-1 at the history SRAMs is gone.

Detailed routing was started and had not finished when this record was written, so its violation count, the GDS and
the sign-off figures are not known yet. The database of each finished stage is kept in the build folder, and make
restarts from the first stage whose inputs changed.

==============
Narva-PRN plan
==============

Narva-PRN is the predicate rename unit of our server core. It renames the 16
architectural predicates, the first-fault register and the condition flags of
up to eight operations a cycle, in ASAP7 at 770 MHz through netlist
freeze, and at 800 MHz after the ECO round. We harden it flat as one level,
``narva_prn``. The map update loop and the 32 read ports of the map and busy
table span the whole block, so any partition boundary would cut them.

What the block does at its ports is specified in the Narva-PRN interface
specification.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Predicate map
     - 17 entries (P0 to P15, FFR as entry 16), 8-bit tags.
   * - Physical predicate registers
     - ``NUM_PHYS_PRED`` = 160, set from the first synthesis. The architects
       accept 160 to 224 in steps of 8.
   * - Flag map
     - One entry (NZCV), 7-bit tags into 128 physical flag registers.
   * - Group
     - 8 slots. Each operation has up to three predicate sources, one
       predicate destination (merging or zeroing), a flag read, a flag write
       and a checkpoint request.
   * - Groups in flight
     - 64, one history row each. The row index is the 6-bit group ID.
   * - Checkpoint store
     - 64 snapshots in seven fakeram7_64x28 (one port).
   * - History buffer
     - 64 rows in eight fakeregfile_64x64 (one read and one write port), one
       per slot.
   * - Latency
     - 4 cycles from the handshake to ``disp_*``, against a limit of 5.

Number of predicate registers
-----------------------------

The parameter was to be set from the first synthesis so that the logic comes
nearest to the 50,000 cells that the architecture estimated. That synthesis
ran on the same RTL at two values, with the ORFS synthesis step on ASAP7 LVT
cells, and we count its cells without buffers and ties:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``NUM_PHYS_PRED``
     - Logic cells
     - Flops
   * - 160
     - 54,656
     - 5,815
   * - 192
     - 58,370
     -

Each register adds about 116 cells. We chose 160, the smallest legal value
and the nearest to the estimate. Even there the count is about 9% over it.
Nothing was padded or cut to move the count toward 50,000. The count will be
measured again on the final RTL.

Units
=====

The core clock domain holds the renamer, and the AXI clock domain holds only
the slave.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - Input stage
     - Captures all decode fields in each cycle, with no logic in front of
       the flops. The handshake is the stage's valid bit.
   * - Prepare stage
     - Builds the dependency matrix, the pop offsets and the last-writer
       one-hots of each map entry.
   * - Speculative maps
     - Predicate map (17 x 8 bits) and flag map (7 bits) in flops, with 32 and
       8 read ports, in-group override and the last-writer update.
   * - Free lists
     - Predicate and flag FIFOs of tags in flops, eight banks wide, each with
       a pop window that holds the next eight tags.
   * - Busy tables
     - 160 and 128 bits with 40 read ports, set at allocation and cleared by
       the writeback buses.
   * - History buffer
     - One row per group with the old tags of its writers. Read at commit to
       free tags and by the walk to restore the maps.
   * - Checkpoint store
     - Snapshots of both maps and both heads, and the checkpoint valid bit
       and slot of each group in 64 x 4 flops.
   * - Recovery control
     - Flush registers and checks, squash, restore, walk, flushes during
       recovery and the sticky error bits.
   * - Flow control
     - ``dec_ready`` and ``rob_commit_ready``, and the in-flight count.
   * - Readback
     - A core-domain register loaded in each cycle from the address that the
       slave holds.
   * - AXI4-Lite slave
     - Address decode, responses, and the clear pulse for the sticky bits.

Pipeline
========

Cycle 0 is the ``dec_valid`` and ``dec_ready`` handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - input
     - Decode fields are captured in the input flops.
   * - 1
     - prepare
     - Each source index is compared with the destinations of the earlier
       slots. The pop offsets are formed as prefix counts of the predicate and
       flag writers. For each map entry we form the one-hot of its last writer
       in the group and of its last writer up to the checkpointed slot.
   * - 2
     - rename
     - New tags are taken from the pop windows and the group ID from the
       history tail. The map is read for 32 predicate operands (three sources
       and the old destination of each slot) and 8 flag operands, the
       in-group override is applied, and the maps are updated.
   * - 3
     - ready
     - The busy tables are read for the 40 renamed sources. Sources produced
       in the group are forced busy, and the new tags are set busy. The
       history row and the checkpoint are written.
   * - 4
     - output
     - ``disp_*`` is driven straight from flops.

The latency is therefore four cycles, and a group that has to wait for
``dec_ready`` adds at most one, which gives the five cycles that the
requirements allow. A writeback that reaches the pins in cycle w is applied to
the busy table at the end of that cycle, so the ready stage of the group that
leaves in w+2 sees it. Dispatch snoops the writeback buses in the cycle a group
leaves and in the cycle before, which covers the group leaving in w+1.

Flush timing
------------

The flush pins arrive at 55% of the period. In the flush cycle F they only
index two sets of flops, the groups that have left ``disp_*`` and the
checkpoint valid bits and slots, and the two results are registered with the
pins. In F+1 the flush is checked, the pipeline is squashed, the tail moves and
recovery starts, all from flops.

We first checked and squashed in the flush cycle itself. In a trial placement
that version missed 1.25 ns by 527 ps. The validity lookups took about 470 ps
after the pins, and the squash then had to reach about 540 output flops. With
the flush registered, the same trial reached -6.2 ps.

The cost is one cycle of reaction, which the interface specification states
in full:

* The groups on ``disp_*`` in F and in F+1 are both delivered, and dispatch
  and the reorder buffer drop both.
* The groups in the rename stage in F and F+1 still rename and write their
  history rows. A walk reads those rows and undoes them, and a restore
  discards them by loading the snapshot and moving the tail.
* Error bits 8 and 9 are set at the end of F+1.
* A flush that arrives during recovery or right behind another flush is
  classified a cycle late. ``rob_commit_ready`` drops for one cycle after it,
  in case it starts a walk.

Rename loop
-----------

The map update is the only loop of one cycle, because group N+1 reads what
group N wrote. Only three things sit between the map flops and themselves:

* the last-writer select of each entry, an AND-OR of the eight new tags with
  the one-hot from the prepare stage, and the hold path,
* the pop, a select from the window by the offset from the prepare stage,
* the restore and walk mux.

Everything else is kept out of the loop. The dependency compares and prefix
counts are in the prepare stage, the busy reads in the ready stage, and the
big read muxes (17:1 map reads, 160:1 and 128:1 busy reads) read the map flops
without feeding them. The window refill from the FIFO array is a second loop on
the head pointer, and it is kept apart from the first.

We budget the loop as follows at 1.25 ns, with 25 ps per simple gate at SS in
LVT:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Levels
     - ps
   * - Clock to Q and setup of the map flops
     -
     - 80
   * - Window select (8:1 by offset)
     - 3
     - 75
   * - Last-writer AND-OR (8 tags and hold)
     - 4
     - 100
   * - Restore and walk mux
     - 2
     - 50
   * - Wire across the map, with buffers
     -
     - 300
   * - Setup uncertainty and 5% OCV on about 600 ps
     -
     - 69
   * - Total
     -
     - 674

That leaves about 576 ps at 1.25 ns for placement and for what the figures
leave out. The requirements name the last slot's merge source as the other
critical chain, and the pipeline splits it. The compare against seven earlier
destinations is in the prepare stage, the override in the rename stage and the
busy read in the ready stage.

Flow control
------------

``dec_ready`` comes from a flop. Because decode holds a refused group stable,
the flop can judge the demand of the group on the link in the cycle before, and
eight writers otherwise. The exact rule is in the interface
specification. We chose it over a fixed reservation of eight because a
reservation blocks a group with few writers while older writers hold the last
tags, for as long as a commit distance, although its registers are free.

Free lists
==========

Each list is a FIFO of tags in flops. A group pops from the head in slot order,
and a commit pushes the freed old tags at the tail. The head is saved in each
checkpoint. Rewinding the head returns squashed allocations, because the tail
only ever writes entries whose allocations have committed.

Capacity
--------

A physical register is always in one of four places. It is mapped by the
speculative map, held as an old tag in the history row of an uncommitted group,
on its way from a commit to the tail, or in the free list. The map
always holds 17 predicate tags and one flag tag, so the free list holds at
most ``NUM_PHYS_PRED`` - 17 predicate tags or 127 flag tags. Each FIFO has one
entry more, which is a whole number of rows of eight:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - List
     - Most tags
     - Capacity
     - Head pointer
   * - Predicate, 160 registers
     - 143
     - 144 (18 rows of 8)
     - 8 bits, modulo 144
   * - Flag, 128 registers
     - 127
     - 128 (16 rows of 8)
     - 7 bits

At other legal values the predicate capacity is ``NUM_PHYS_PRED`` - 16.
Because the capacity exceeds the largest occupancy by one, a list cannot fill
up, and the distance from head to tail gives the free count without a wrap
bit. A restore sets the count that way from the restored head. Otherwise the
count register follows the pops, pushes and rewinds. The arrays take
144 x 8 + 128 x 7 = 2,048 flops, and the windows 8 x 8 + 8 x 7 = 120.

Sustained commit distance
-------------------------

At one group per cycle, ``dec_ready`` needs eight tags beyond the pops owed in
each cycle, because the previous cycle accepted a group. The interface
promises that ``dec_ready`` counts a commit in cycle C from the decision made
in C+4 on. A group accepted in cycle a therefore holds its tags, from the point
of view of that decision, from cycle a until its freed tags are counted again:

* it leaves in a+4 and commits in a+4+D, where D is the commit distance,
* its freed tags are counted from four cycles after the commit, a+8+D.

So D+8 groups hold tags at each decision. With eight writers in each group,
one group per cycle is sustained while

    8 (D + 8) + 8 ≤ N - A

where N is the number of registers of the list and A the tags that its map
holds (17 or 1). This gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - List
     - Free at reset
     - Largest D
     - Tags at that D
   * - Predicate, 160 registers
     - 143
     - 8
     - 136
   * - Flag, 128 registers
     - 127
     - 6
     - 120

At D = 9 the predicate list would need 144 tags, one more than it has. The
RTL already counts a commit in the decision made in C+3, which the interface
allows, and by the same count it holds one cycle more of distance on each
list (9 and 7). We specify 8 and 6, and the sustained bench runs must keep
their commit distance within them.

With 64 flag registers the flag list could not sustain one eight-writer group
per cycle at any distance, since 8 x 8 + 8 = 72 already exceeds 63. This is
why the flag file has 128 registers. Real groups seldom carry eight flag
writers, and with w writers a group the bound becomes w (D + 8) + 8. The
groups in flight are not the limit here, because D + 9 ≤ 64 holds up to
D = 55.

Busy tables
===========

The predicate busy table has 160 bits and the flag table 128. A bit is set when
its tag is allocated, at the end of cycle 3 of the group, and cleared by a
writeback port at the end of the cycle in which the writeback arrives. If both
meet on one tag in one cycle, the set wins, which a legal back end does not
cause. The next group is in its ready stage one cycle later and already sees
the set bits, and a source produced inside the group is forced busy.

Memories
========

Both kit views are typical-only. With the 10% derate that we give them, their
clock to data is 240 ps (218 ps in the view) and their setup 55 ps. The
figures that rest on them are estimates. The models are written with the kit's
pin names behind the wrappers ``prn_sram_64x28`` and ``prn_sram_64x64_1r1w``. The
fakeregfile needs ``GDS_ALLOW_EMPTY = fake.*``.

Checkpoint store
----------------

Seven fakeram7_64x28, addressed by group ID. The snapshot is the state right
after the checkpointed operation.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - SRAM
     - Word
   * - 0 to 5
     - Map entries 3i, 3i+1 and 3i+2 in bits [7:0], [15:8] and [23:16].
       Entry 17 is the flag map, zero-extended to 8 bits. Bits [27:24] are
       written 0.
   * - 6
     - Predicate head in [7:0], flag head in [14:8], checkpointed slot in
       [17:15] and a valid bit in [18]. Bits [27:19] are written 0.

The check uses the copies of the valid bit and slot in the 64 x 4 flops,
because the flush pins index them in the flush cycle, before an SRAM read
could answer. The
restore reads only the maps and heads from the SRAMs. It reads them in F+1,
and only for a valid restore. An invalid restore therefore does not take the
single port from the snapshot write of the group in cycle 3, which keeps its
valid bit. A valid restore takes the port from the group renamed in F, which
it squashes. The snapshot is registered at the end of F+2 and loaded into the
maps and heads at the end of F+3.

History buffer
--------------

Eight fakeregfile_64x64, one per slot, addressed by group ID.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - pred write
     - The slot writes a predicate. Cleared when the slot is undone.
   * - [5:1]
     - entry
     - Predicate map entry written.
   * - [13:6]
     - old tag
     - Mapping of the entry before the slot.
   * - [21:14]
     - new tag
     - Tag allocated to the slot.
   * - [22]
     - flag write
     - The slot writes NZCV. Cleared when the slot is undone.
   * - [29:23]
     - old flag tag
     - NZCV mapping before the slot.
   * - [36:30]
     - new flag tag
     - Flag tag allocated to the slot.
   * - [63:37]
     -
     - Written 0.

Commit frees only old tags, and the walk needs only the old tags and the count
of undone writers, so the new tags are not read back. They come from the ready
stage's registers, which exist for dispatch anyway.

The write port serves the ready stage's row writes and, during recovery, the
clearing of the write bits of undone slots through the write mask. A restore
clears row G in F+2, when the group renamed in F+1 also has a row to write.
The clear takes the write port of all eight register files, and that row
write is dropped. The group is squashed and its ID lies past the new tail, so
its row is never read. The row of the group renamed in F is written in F+1 and
does no harm.

The read port serves commit and the walk, which is why commits stop during a
walk. All eight register files are read together, in each cycle in which a
commit is taken (``rob_commit_valid`` and ``rob_commit_ready`` high) and in
the walk's read cycles given in the interface specification (Walk). A read in
any other cycle is never used and costs only power. A read of a row written in the same cycle returns the old row. A walk
therefore waits in F+2, while the group renamed in F+1 writes its row, and
reads from F+3. A commit of G in F+1 or F+2 of its own restore reads row G
before the clear lands. A read-correction register remembers the slots being
cleared and masks their write bits in the read data. Such a commit then frees
only the kept slots.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Clock
     - func
     - shift
   * - ``clk_core``
     - 1.2987 ns (770 MHz) through netlist freeze, 1.25 ns (800 MHz) after
       the ECO round; 1.176 ns (850 MHz) is tried and does not close in
       release 1.4 (section Vt plan and ECO headroom)
     - 10 ns
   * - ``clk_axi``
     - Twice the core period, from the core's divider. Its rising edges meet
       alternate core edges at the boundary.
     - 10 ns

* Setup uncertainty is 3% of each period, rounded up: 39.0 ps on ``clk_core``
  and 78.0 ps on ``clk_axi``, since 3% of 1298.7 ps is 38.96 ps. The
  revisions share one set of limits, so 39.0 ps stays at 800 MHz and in the
  850 MHz round. Hold uncertainty is 8 ps. Cells and nets are derated by 5% early and late, and
  the SRAMs by 10%.
* The clocks are synchronous. The AXI request and the readback data cross with
  ordinary timing at one core period, with no exception. The two resets are
  the only asynchronous inputs, and they are constrained to 1.2987 ns into
  their synchronizers.
* Each reset goes through a two-flop synchronizer in its domain. All
  other flops use a synchronous reset, because no ASAP7 scan flop has an
  asynchronous one. In ``test_mode`` the pin drives the reset net in place of
  the synchronizer.
* The core synchronizer gives the early core reset. Two more core flops
  delay it by two cycles to the internal core reset, which clears the
  renamer. The AXI slave samples the OR of the two in one ``clk_axi`` flop.
  In ``test_mode`` the core pin drives the internal reset and the slave's
  view of it directly.
* The ready outputs are gated after their flops, ``dec_ready`` and
  ``rob_commit_ready`` by the internal core reset and the AXI readies by that
  ``clk_axi`` flop and the synchronized AXI reset. No port then accepts a
  transfer in the cycle in which a reset has risen and the flops are not yet
  cleared. The AXI readies close at the first ``clk_axi`` edge after the early
  reset rises, which is no later than the edge at which the renamer enters
  reset, and open at the first ``clk_axi`` edge after the renamer has left it.
* Each clock-gate enable includes its domain's synchronous reset, so that
  gated flops reset too.
* Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
  (both 1, both clocks at 100 MHz from the tester, both resets held
  inactive). Capture is timed by ``func``.

We delay the core reset to keep it off the AXI ready outputs' timing path. The
slave first gated its readies with the synchronizer output, a ``clk_core``
flop that can change at the core edge in the middle of a ``clk_axi`` cycle.
The path then starts a core period into the cycle, and at 1.2987 ns it has
181.7 ps, the internal budget of 1480.4 ps for an ``axi_*`` output (see Port
budgets) less that core period. In the first placement (run place-1) it missed
1.2987 ns by 103 ps at ``axi_awready``, ``axi_arready`` and ``axi_wready``.
From a ``clk_axi`` flop the same output has a whole ``clk_axi`` cycle, but the
flop sees the early reset one or two core cycles after it rises, depending on
the phase. The renamer therefore enters reset two core cycles after the early
reset, when the readies are already low, and the slave keeps them low until
the first ``clk_axi`` edge after the renamer has left reset. A core reset thus
takes effect two cycles later and ends two cycles later, and the minimum pin
length stays at four core edges.

The interface specification gives what a reset of either domain alone does and
the minimum reset lengths.

Floorplan
=========

Outline
-------

We estimate the outline from the cell counts of the first synthesis at 160
registers (see Number of predicate registers), at ASAP7 averages, and from
the macros' own areas in their LEFs:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um²)
   * - Flops, as scan flops (SDFHx1, 1.35 x 0.27 um)
     - 5,815
     - 2,120
   * - Other cells at 0.324 x 0.27 um
     - 48,841
     - 4,273
   * - fakeram7_64x28 (14.63 x 6.0 um)
     - 7
     - 614
   * - fakeregfile_64x64 (8.36 x 28.0 um)
     - 8
     - 1,873
   * - Total
     -
     - 8,880

At 46% starting utilization (cells and macros over the core) the core is
8,880 / 0.46 = 19,303 um². A rectangle of 1.3 to 1 gives 158.4 um by 121.9 um,
which is 451 rows of 0.27 um. The cell average comes to 0.117 um², and the
macros take 12.9% of the core. The figures below use this estimate. The flow
sets the outline from the cell area that synthesis reports, and the run that
sets it records the figures. The outline joins the limits at RTL freeze.

Macros
------

* The checkpoint column holds the seven 64x28 stacked against the west core
  edge at mid-height (60.5 um tall, from y = 34.6 um to 95.0 um). They are
  mirrored (MY) so that their pins, which are on one edge in M4, face east
  toward the map. They sit 8.64 um apart, one period of the M8 power straps,
  so that each lies under a VSS strap (section Power grid). The row halo of
  1.4 um keeps standard-cell rows out of the 2.64 um gaps, where no M5 strap
  could reach them.
* The history buffer is two columns of four 64x64 against the east edge, R0 so
  that the pins face west, slot 0 at the north. A column is 112 um tall, which
  leaves about 5 um at either end. A channel of at least 5 um is kept west of
  each column for pin access and hold buffers, and the columns with their
  channels take the east 26.7 um of the core.
* Macros are on the manufacturing grid and on track, and only R0, MX, MY or
  R180 are used.

Logic regions
-------------

* The map, override, busy tables and pop windows sit in the centre.
* The free-list arrays sit between them and the history columns, because the
  commit pushes come from the history.
* The input band lies under the decode pins and the output band over the
  dispatch pins, both in slot order from west to east.
* The AXI slave sits in the north-west corner.
* The sensor keep-out is a 12 x 12 um placement blockage with routing
  blockages on M1 to M3, centred at 60% of the core width and height
  (x = 101.5 um, y = 78.0 um). It takes 0.7% of the core. No cell and no M1 or
  M2 rail is there. The tag buses pass beside it, and the placement density
  around it is held down rather than packed.

Pins
----

Pins are on M5 on the north and south edges and on M4 and M6 on the east and
west edges, in interface groups. The pitches in the technology LEF are 0.048 um
on M4 and M5 and 0.064 um on M6, and we allow one pin per two tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 14 20 20

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin sites
     - Length used
   * - North
     - decode
     - 234
     - M5
     - 1,650
     - 22.5 um of 158.4
   * - South
     - dispatch
     - 543
     - M5
     - 1,650
     - 52.1 um of 158.4
   * - East
     - reorder buffer, writeback
     - 74
     - M6
     - 952
     - 9.5 um of 121.9
   * - West
     - AXI4-Lite, test, clocks, resets
     - 128
     - M4, M6
     - 832 and 952
     - 12.3 um of 64.8

The east pins are on M6 because the history columns block M4 over 112 um of
that edge. On the west edge M4 is free above and below the checkpoint column.
Each edge has at least three times the sites it needs, and the pins can be
spread in slot order over the part of the edge that faces their logic.

Routing
-------

Signals use M1 to M7. M8 and M9 carry power only.

Power grid
==========

The grid has M1 and M2 followpins, M5 and M6 straps over the logic, M7 straps
that land on M8, and an M8 and M9 mesh that carries the block's supply pins on
M9. Each SRAM gets M5 and M6 straps over its whole area, tied to its M4 supply
pins, and M7 straps up to the mesh. An M5 strap alone over a 112 um column
drops about a third of the supply, so the M6 straps are what carry the column
current.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.27 (followpins)
     - cell rails
   * - M5
     - 0.12
     - 5.4, and 1.08 over the SRAMs
     - rails to M6, SRAM M4 pins
   * - M6
     - 0.288
     - 5.4, and 1.08 over the SRAMs
     - feeds M5 and the SRAM columns
   * - M7
     - 0.544
     - 21.6, and 4.32 over the SRAMs
     - M6 to M8
   * - M8
     - 1.88
     - 8.64, two VDD straps and one VSS strap
     - mesh
   * - M9
     - 1.88
     - 8.64, two VDD straps and one VSS strap
     - mesh, block supply pins

M8 is the only east-west layer above the logic, and the current of both
history columns reaches them on it from the last VDD bump column. M8 and M9
therefore carry two VDD straps for each VSS strap. pdngen builds one strap
definition for each layer, so the straps have one width, and the KLayout deck
asks for 1 um beside every long M8 or M9 strap. The VSS strap of each period
lies over a checkpoint SRAM, and the SRAMs are one period apart, so each meets
VSS on M8. The M7 straps over the logic are 21.6 um apart, to leave M7 to
signals. The M6 straps over a 64x64 leave about 130 of the 437 M6 tracks
across its height free for its east pins. The vias from M6 to M7 and from M8
to M9 are set at a cut pitch of 0.078 um and 0.114 um, because the default
arrays break the cut spacing rules.

Power and IR drop
-----------------

The requirements count each 64x28 at 1.5 mW and each 64x64 at 3 mW, which
gives 7 x 1.5 + 8 x 3 = 34.5 mW. We estimate the logic from its capacitance at
0.7 V and 770 MHz:

* clock pins and clock wires of 5,815 flops at about 2.5 fF each:
  5,815 x 2.5 fF x 0.49 V² x 0.77 GHz = 5.5 mW,
* 48,841 other cells switching in 15% of cycles at about 1.2 fF:
  3.3 mW,
* flop internal power and leakage, about 2 mW.

That is about 11 mW, and we size the grid for 15 mW. The block then draws
about 50 mW, or 70 mA a rail, 2.6 W/mm² on average and 12.8 W/mm² over the
history columns. These are estimates until the power of the sustained workload
is measured.

Sign-off feeds each rail only at the bump sites of the core's grid, modelled as
one point per rail on a 50 um pitch, with VDD and VSS staggered. We place the
VDD points at (25 + 50i, 25 + 50j) um and the VSS points at (50i, 50j) um from
the core origin, which gives 9 VDD and 12 VSS bumps on the outline of the
first synthesis. A bump is a 16 um pad, so sign-off feeds each one at three
points along every M9 strap of its net beneath it (scripts/power_sources.py
writes the list). The 3% limit is this block's own drop from those points,
21 mV at 0.7 V.

We estimated the drop with a resistor model of the M8 and M9 mesh at 0.4 Ω a
square, as sign-off takes both layers, with the loads above lumped at the strap
crossings, and added the lower layers by hand. The model was set up for a
core of 153.4 by 118.0 um, the size estimate made before the first synthesis,
and we have not run it again for the outline above. The estimate had 6 VDD and
12 VSS points, and that outline has 9 VDD points, since its top row of VDD
sites at 125 um falls inside the core.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - VDD (mV)
     - VSS (mV)
     - Note
   * - M8 and M9 mesh
     - 12.9
     - 5.5
     - model
   * - M7 to M4 under the history columns
     - 3
     - 3
     - by hand
   * - M7 to M1 under the logic
     - 0.3
     - 0.3
     - by hand
   * - Total
     - 16
     - 9
     - limit 21

These drops are estimates, and the SRAMs alone account for 11.1 mV of the VDD
mesh drop. The drop depends on
where the bumps fall. Over all phases of the 50 um lattice the mesh alone gives
5 to 21 mV, and at the worst phase the total comes to about 24 mV, over the
limit. The integration notes state the feed model, and the core's real bump
phase must be checked against it. With 1.6 um straps at a 10 um pitch on M8
and M9 the same model gives 28 mV for VDD at our phase, which is why the mesh
is this heavy. Under the history columns most of the hand figure is in the via
stacks from M8 down to the M4 pins, about 0.6 Ω a rail for each macro's
4.3 mA.

The first routed layout (run first-pass) missed this. With one 1.6 um point a
bump, VDD dropped 5.5% and VSS 3.2%, with 8 to 10 mV already under the bumps.
With the pads as above, VDD drops 3.69% (25.8 mV) at the east history column
and VSS 1.61%. Sign-off counts each SRAM at its Liberty power plus the
figure above (3.7 mW for a 64x28 and 7.3 mW for a 64x64 in the workload), so
the history columns draw 2.4 times the current assumed here, and the workload
gives 104 mW for the block against our 50 mW. The VDD drop is mostly lateral
on M8, east of the bump column at x = 125.6 um, because M8 is the only
east-west layer that carries the history columns' current. Wider VDD than VSS
straps at the same pitch cannot be built, since pdngen keeps one strap
definition for each layer and grid, and the deck asks for 1 um beside every
long strap. Run grid-trial-1 rebuilt the grid alone on the closure-1 layout:
two 2 um VDD straps to each VSS strap on M8 and M9 (9 um pitch) gave 2.27% on
VDD, but a 6 um checkpoint SRAM can then fall between two VSS straps, and two
of them lost VSS. Run grid-2 keeps that pattern and sets the checkpoint SRAMs one
period apart, so that each lies under a VSS strap. On its placement the same
set-up gives an estimated 2.30% on VDD and 2.08% on VSS; the sign-off figures
on that grid are still to come.

Scan and clock gating
=====================

Full scan covers all flops except the first stages of the synchronizers. There
are eight chains. Chains 0 to 6 are in the core domain and balanced, about
5,740 flops or 820 each, and chain 7 holds the AXI domain's flops, about 70.
No chain mixes domains. Chains are stitched by placement. SDFH has only QN, so
the chains invert.

RTL clock gates sit behind ``prn_clock_gate`` (an ICG whose SE comes from
``scan_en``) on the free-list banks, the write-data registers of both memories,
the AXI data registers and the pipeline stages that hold no valid group. We keep
them to tens, one per bank or register group.

Clock trees
===========

Each clock has one tree from its west-edge port. We build it with
``BUFx12_ASAP7_75t_L`` at every level and size it for clock wires on M5
(19 Ω/um) rather than the platform's 51 Ω/um, since the trunks of a 165 um
core run on M5 and above.

* Slew: at most 60 ps at every clock pin at the typical corner, the
  sign-off limit for ASAP7, which is about 90 ps at SS.
* Skew: the registers on port paths within 5% of the period of their
  clock's mean arrival at every corner (64.9 ps on ``clk_core`` and
  129.9 ps on ``clk_axi``), the sign-off limit for ASAP7. Inside the block
  skew is left to timing repair.
* SRAM clock pins: the tree builder clocks macros on a tree of their own, well
  ahead of the flops. Their clock pins are therefore taken off before the
  tree is built, and each SRAM is then hung on the register tree through its
  own ``BUFx12`` beside its clock pin, fed from the net above the nearest leaf
  buffer. A pin hung straight on a leaf net lagged its flops by about 140 ps
  at the fast corner.
* Crossing registers: ``clk_axi`` has about 60 flops, so its tree is much
  shorter than the core's. ``BUFx4`` delay buffers at its root are added one
  at a time until the mean latency of the AXI registers on paths between the
  clocks is within half a buffer delay of the core registers on the same
  paths. Otherwise every path between the domains would lose the difference.
* After the tree, the SDC is read again so that the port delays count from
  the mean clock arrival, and setup and hold are repaired at both corners
  with a 10 ps hold margin.

The first routed layout (run first-pass) met both targets. The worst clock
pin slew was 39.8 ps at TT. The port registers of ``clk_core`` lay within
58.4 ps of their mean arrival of 298.9 ps at SS, and those of ``clk_axi``
within 1.6 ps of 148.5 ps.

Timing plan
===========

Port budgets
------------

The limits give each interface an external share of its period. The table
gives the external delay and what is left inside the block after the setup
uncertainty, before OCV.

.. list-table::
   :header-rows: 1
   :widths: 24 10 11 11 11 11 11 11

   * - Path
     - Share
     - External at 1.2987 ns
     - Internal at 1.2987 ns
     - External at 1.25 ns
     - Internal at 1.25 ns
     - External at 1.176 ns
     - Internal at 1.176 ns
   * - ``dec_*`` in
     - 45%
     - 584.4
     - 675.3
     - 562.5
     - 648.5
     - 529.2
     - 607.8
   * - ``dec_ready`` out
     - 50%
     - 649.4
     - 610.4
     - 625.0
     - 586.0
     - 588.0
     - 549.0
   * - ``disp_*`` out
     - 45%
     - 584.4
     - 675.3
     - 562.5
     - 648.5
     - 529.2
     - 607.8
   * - ``rob_*``, ``wb_*`` in
     - 55%
     - 714.3
     - 545.4
     - 687.5
     - 523.5
     - 646.8
     - 490.2
   * - ``rob_commit_ready`` out
     - 50%
     - 649.4
     - 610.4
     - 625.0
     - 586.0
     - 588.0
     - 549.0
   * - ``axi_*`` in and out (``clk_axi``)
     - 40%
     - 1039.0
     - 1480.4
     - 1000.0
     - 1422.0
     - 940.8
     - 1333.2

All figures are in ps. The writeback and ``rob_commit_ready`` budgets are
ours, since the execution units sit as far away as the reorder buffer. Inputs
are driven by BUFx4_ASAP7_75t_L and outputs see 4 fF. In shift mode each port
has 30% of 10 ns.

The ports are built to these budgets:

* Decode fields go straight into flops. Only ``dec_ready``'s next value uses
  the raw demand (a popcount of eight bits and a compare) at 45%.
* ``disp_*``, ``dec_ready`` and ``rob_commit_ready`` come from flops, the two
  readies through one gate with the internal core reset. The AXI readies are
  ANDs of ``clk_axi`` flops, and no ``clk_core`` flop reaches an ``axi_*``
  output.
* In the flush cycle the flush pins only index the dispatched groups and the
  checkpoint flops (64:1 muxes), and the results are registered within the
  545 ps or 523 ps left inside the block. The check and the squash run in the
  next cycle (see Flush timing).
* The groups on ``disp_*`` in the flush cycle and the next are not
  withdrawn. For the first, 55% in and 45% out leave no time, and the second
  leaves in the cycle of the check.

SRAM paths
----------

The history read at commit and in the walk, and the checkpoint read at a
restore, start from the SRAM's 240 ps clock to data (an estimate on the typical
view) and end in a register next to the macro. The result is used a cycle
later. The writes are driven from registers next to the macros, which are the
clock-gated write-data registers.

RTL freeze
----------

The RTL stays frozen for the 800 MHz ECO, so paths are fixed in the RTL until
placed timing at SS, with scan flops, clock gates, derates and uncertainty in,
is within 5% of 1.25 ns, that is -62.5 ps or better against 1.25 ns. The slack
at 1.2987 ns is reported beside it. A gate at 5% of 1.2987 ns would have
allowed -60 ps there, which is -109 ps at 1.25 ns, and the ECO rounds cannot
recover that.

The RTL was frozen at commit 5c20bb8 for release 1.1. Placed timing
passed the gate there (run place-2: +37.5 ps at 1.25 ns, +60.1 ps at
1.2987 ns), and the first full pass called for no RTL change (run
first-pass). Its misses are fixed in the layout, the shift constraints and the
grid. The frozen design measures as follows (run first-pass):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 169.884 x 130.680 um (22,200 um2)
   * - Core
     - 165.564 x 126.360 um (20,921 um2)
   * - Synthesized cells
     - 62,975
   * - Logic cells, buffers and ties aside
     - 54,486, of which 5,818 registers
   * - Standard cells placed
     - 63,606 (7,784 um2), and 15 SRAMs (2,487 um2)

After the freeze an RTL change needs a reason from a report, a review or a
failing test. The sign-off configuration holds the die and core to these
sizes.

Vt plan and ECO headroom
========================

* The 770 MHz base is built LVT first, with SLVT on at most 15% of the cells
  and a final utilization near 60%.
* The ECO rounds may resize, swap Vt up to the 28% cap, buffer, and move at
  most 3% of the standard cells. Counted on the first synthesis, the 13
  points between 15% and 28% are about 7,100 cells that can still go to SLVT,
  and 3% is about 1,600 cells that may move.
* SLVT gains about 15% a stage at SS. A path of about 1 ns of logic that is
  62.5 ps short needs roughly 40% of its stages in SLVT, some 17 cells. The
  7,100 cells cover several hundred such paths, which leaves room for the
  slack that routing takes after the placed gate.
* The RTL, macros, pins, power grid and clock tree structure stay as they are
  in each round, though clock buffers may be resized.
* The 850 MHz revision (1.176 ns) is made the same way from the 770 MHz
  layout. At that period 309 endpoints fail by up to 105.8 ps, every one in
  logic on the core clock (the prepare stage, the pop windows' valid fan-out,
  and the decode and reorder buffer inputs), and one round of 104 Vt swaps
  closed them (run eco850-1). The SRAM paths keep 101 ps there. On the
  layout of release 1.4 the round stops at -33.5 ps, and at -33.4 ps with
  sizing first, on the prepare stage's map-select registers (run release-7),
  so release 1.4 has no 850 MHz bin.

Stall counters
==============

``STALL_FREE``, ``STALL_OTHER`` and the revision field of ``CONFIG``
(interface specification, Stall counters and Registers) sit in the RTL as
follows.

* ``prn_stall_counters`` holds both counters and a count enable that the core
  reset clears, so the last cycle that the reset rule holds (the one that
  begins at H4) is not counted without reading the reset net.
* ``prn_decode_ready`` gets one cause flop beside the ready flop, fed from the
  signals that already decide it (flush, recovery, group slots).
* ``prn_readback`` keeps its register select, and a counter select sits
  between it and the readback register. The slave's mapped range covers the
  two addresses.

Build and closure
=================

Every bin is placed and routed from one netlist, synthesized once from
``rtl/`` in the standard work folder (``files.synth`` of every sign-off
configuration). The standard outline gives the 770 MHz base and its 800 MHz
revision (the 850 MHz one does not close, section Vt plan and ECO headroom);
the compact outline copies the netlist and gives its own
770 MHz base and 800 MHz revision.

* Each 770 MHz layout is closed in place and route by the same flow: the tree,
  repair and margins above, and a closure round of Vt swaps on the routed
  database, which moves no cell.
* A scripted last-violation stage then runs on the routed database. The grid
  script's M7 to M8 via arrays can stand a few nanometres outside their M8
  strap where a strap ends; those arrays are removed (``eco/grid_vias.tcl``).
  The layout is checked in both modes at both corners for setup, hold, slew
  and capacitance, and every register clock pin for 60 ps at the slow corner
  (sign-off's 60 ps at TT reads about 10% higher there)
  (``eco/patch_check.tcl``). Listed misses are buffered on the routed
  database (``eco/patch_repair.tcl``, ``REPAIR_LAYOUT=full``), routed
  incrementally and checked again. A buffer at a clock pin delays its
  register, so the check after a round can list hold misses that the round
  made; a second round mends those, and a miss left after it stops the flow.
* The 800 MHz revision comes from its 770 MHz layout by the round script
  (``eco/timing_round.tcl``), with at most 3% of the cells moved. The closure
  round on the routed layout is the same script with its hold margin set far
  below zero, so that it swaps Vt for setup and leaves hold to the
  last-violation stage.
* Sign-off proves every bin equivalent to the netlist.

Compact outline
===============

The standard layouts fill 49% of their core, and global routing used 26.4% of
the tracks (M2 47.5%, run release-4), so that outline is set by the
requirements' starting utilization rather than by what routes. The compact
outline is for cores with less room: the same netlist in at most 80% of the
die area. ``OUTLINE=compact`` selects its outline file
(``flow/outline_compact.mk``) and its own work folder, and every floorplan
script finds its objects from the new core.

Outline
-------

* The height stays 130.680 um, so each history column keeps four 64x64 and
  the VDD bump row at 125 um lies inside the core. The core is 131.544 by
  126.360 um at the same 2.16 um margin, and the die 135.864 by 130.680 um
  (17,755 um², 80.0% of 22,200), about 1.04 to 1. The plan's 131.580 um core
  is not a whole number of 0.054 um sites, and the first floorplan of run
  compact-1 showed it cut back to 131.544 um by the row grid, so the outline
  is drawn on the grid.
* A 1.3 to 1 rectangle of the same area would be 116.9 um tall. That drops the
  top VDD bump row (6 VDD bumps instead of 9) and leaves 0.6 um beside a
  112 um history column.
* The compact outline's targets are its own: 1.04 to 1 within 2%, 60%
  within 2 points at global placement (58% at synthesis, before scan and the
  port buffers), and a die of at most 17,760 um². The floorplan check takes
  the targets of the outline it is given, and the standard outline keeps
  1.3 to 1 and 46%.

Floorplan
---------

* Macros keep their arrangement: the checkpoint column on the west edge at
  mid-height, one M8 period apart, and the two history columns on the east
  edge with their channels (6.8 um between the columns). The logic between
  them is 86.4 um wide instead of 120 um.
* The keep-out is 12 x 12 um with M1 to M3 blocked, centred at 60% of the
  core (81.086, 77.976 um), with its 12 um ring held at 65%.
* Pins keep their edges and groups. The 234 decode and 543 dispatch pins
  spread over the 86 um of the logic region on M5.

Placement density
-----------------

The placer's free area in the compact core is 12,076 um² (GPL-1003, run
compact-1): the core less the macros with their halos, the keep-out, and
the ring and channels at their partial densities. At global placement the
netlist takes 8,341 um² of it, a minimum feasible density of 0.68, so the
compact target density is 0.68 against the standard outline's 0.60. A
density of 0.60 would hold 7,246 um², less than the netlist needs.

Power grid
----------

The lower layers are the standard outline's grid. The M8 and M9 mesh reverses its pattern
to two VSS straps for each VDD strap, with the VDD strap of each period
centred on a checkpoint SRAM (``POWER_MESH_NETS``). The bump model is
unchanged from the core origin: 9 VDD bumps at x and y of 25, 75 and 125 um,
and 9 VSS bumps at x and y of 0, 50 and 100 um. The VDD column at 125 um lies
over the history columns. The nearest VSS
column is 10 to 30 um west of the columns, so VSS carries their current
laterally on M8, which VDD does in the standard outline. The feed points come from
``scripts/power_sources.py``, which takes the core box and the mesh pattern.

The flow's own grid analysis (``make grid-estimate``) runs on the placed
database from the same feed points, with the cells at the slow corner and an
input activity of 0.2, and the SRAMs at the specification's counts. On
release 1.2's standard placed base it read VDD 2.08% and VSS 1.95%, against
sign-off's 2.31% and 2.10% on that final layout (run compact-1), about 10%
under sign-off.

Timing and closure
------------------

The compact layouts are closed by the flow of Build and closure. Its revision
moves at most 3% of the compact layout's own cells.

Release
=======

A detailed route peaks near 23 GB, so two cannot run at once on a 48 GB
machine. Both outlines are built in one clean clone at one commit: synthesis
first, then ``make signoff`` and ``make signoff-compact`` side by side, each
on a pinned thread count, with every routing step taking one lock file
(``ROUTE_LOCK``), so that only one detailed route runs at a time.

Names fixed by the limits
=========================

The level is ``narva_prn``, with the clocks ``clk_core`` and ``clk_axi`` and the
modes ``func`` and ``shift``. The port prefixes are ``dec_``, ``disp_``,
``rob_``, ``wb_``, ``axi_`` and ``scan_``. The testbench prints
``FIGURE group_rate_pct`` and ``FIGURE latency_cycles``, which sign-off reads
as ``bench_group_rate_pct`` (at least 100) and ``bench_max_latency_cycles``
(at most 5).

=================================
Narva-PRN interface specification
=================================

Narva-PRN renames the predicate and condition-flag operands of a group of up to
eight operations a cycle. Decode presents a group on a valid/ready link,
and four cycles later the renamed group leaves on the dispatch outputs with
source, old-destination and new-destination tags and a ready bit for each
source. The reorder buffer commits groups in order and flushes them, and the
execution units report completed tags on the writeback buses. An AXI4-Lite
slave gives debug readback of the maps, the free counts and the error bits.

The predicate map has 17 entries (P0 to P15, and FFR as entry 16) with 8-bit
tags into ``NUM_PHYS_PRED`` = 192 physical predicate registers. The parameter
may be set from 160 to 224 in steps of 8, and the tag width stays 8 bits. The
flag map has one entry (NZCV) with 7-bit tags into 128 physical flag registers.
At most 64 groups are in flight, and the group ID (0 to 63) is the index of the
group's history row.

Ports
=====

The inputs and outputs of the core domain are timed to ``clk_core``, and the
``axi_*`` ports to ``clk_axi``. The two reset pins are the only asynchronous
inputs.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.2987 ns (770 MHz), or 1.25 ns in the 800 MHz revision.
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4-Lite clock at half the core frequency, from the core's divider.
       Its rising edges coincide with alternate rising edges of ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI4-Lite slave reset, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation. At 1 the reset pins drive the internal
       resets directly, bypassing the synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - Scan chain inputs (chain 7 is clocked by ``clk_axi``). Unused by the
       functional logic.
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - Scan chain outputs. The RTL drives 0 here, and scan insertion connects
       the chains.

Decode
------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dec_valid``
     - in
     - 1
     - A group is presented.
   * - ``dec_ready``
     - out
     - 1
     - The renamer takes the group in this cycle. Driven from a flop.
   * - ``dec_op_valid``
     - in
     - 8
     - Slot s holds an operation. The other fields of an invalid slot are
       ignored.
   * - ``dec_dst_write``
     - in
     - 8
     - The operation writes a predicate.
   * - ``dec_dst_index``
     - in
     - 40
     - Destination entry, 5-bit fields. 0 to 15 name P0 to P15, 16 names FFR,
       and 17 to 31 are reserved.
   * - ``dec_dst_merge``
     - in
     - 8
     - 1 for a merging write, 0 for a zeroing write.
   * - ``dec_src_valid``
     - in
     - 24
     - Source j of slot s is used (field 3s+j).
   * - ``dec_src_index``
     - in
     - 120
     - Source entry, 5-bit fields 3s+j, coded as the destination.
   * - ``dec_flag_read``
     - in
     - 8
     - The operation reads NZCV.
   * - ``dec_flag_write``
     - in
     - 8
     - The operation writes NZCV.
   * - ``dec_checkpoint``
     - in
     - 8
     - The operation asks for a checkpoint of the state right after it.

Dispatch
--------

The dispatch link has no ready. A group is on the outputs for one
cycle, and all ``disp_*`` outputs are driven from flops.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``disp_valid``
     - out
     - 1
     - A renamed group leaves in this cycle.
   * - ``disp_group``
     - out
     - 6
     - Group ID, which is also its history row.
   * - ``disp_op_valid``
     - out
     - 8
     - Copy of ``dec_op_valid``.
   * - ``disp_src_tag``
     - out
     - 192
     - Source tags, 8-bit fields 3s+j.
   * - ``disp_src_ready``
     - out
     - 24
     - The source's value is available (field 3s+j).
   * - ``disp_old_tag``
     - out
     - 64
     - Previous mapping of the destination, 8-bit fields. For a merging
       write it is also the merge source.
   * - ``disp_merge_ready``
     - out
     - 8
     - The merge source is available.
   * - ``disp_new_tag``
     - out
     - 64
     - Newly allocated destination tag, 8-bit fields.
   * - ``disp_flag_src_tag``
     - out
     - 56
     - NZCV source tag, 7-bit fields.
   * - ``disp_flag_src_ready``
     - out
     - 8
     - The NZCV source is available.
   * - ``disp_flag_old_tag``
     - out
     - 56
     - Previous NZCV mapping of a flag writer, 7-bit fields.
   * - ``disp_flag_new_tag``
     - out
     - 56
     - Newly allocated NZCV tag, 7-bit fields.

Reorder buffer and writeback
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rob_commit_valid``
     - in
     - 1
     - The oldest group commits.
   * - ``rob_commit_ready``
     - out
     - 1
     - A commit is taken in this cycle. Driven from a flop.
   * - ``rob_commit_mask``
     - in
     - 8
     - Slots of the committing group whose operations retire.
   * - ``rob_flush_valid``
     - in
     - 1
     - A flush request.
   * - ``rob_flush_walk``
     - in
     - 1
     - 0 restores from a checkpoint, 1 walks the history.
   * - ``rob_flush_group``
     - in
     - 6
     - Flushed group G.
   * - ``rob_flush_slot``
     - in
     - 3
     - Slot k within G.
   * - ``rob_flush_keep``
     - in
     - 1
     - 1 keeps slots 0 to k of G, 0 keeps none of G.
   * - ``wb_pred_valid``
     - in
     - 4
     - Writeback port p carries a completed predicate tag.
   * - ``wb_pred_tag``
     - in
     - 32
     - Predicate tags, 8-bit fields.
   * - ``wb_flag_valid``
     - in
     - 2
     - Writeback port p carries a completed flag tag.
   * - ``wb_flag_tag``
     - in
     - 14
     - Flag tags, 7-bit fields.

AXI4-Lite
---------

The slave has 12-bit byte addresses and 32-bit data, and no PROT signals.
Responses are OKAY (``2'b00``) and SLVERR (``2'b10``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 6 68

   * - Channel
     - Port
     - Width
     - Direction
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - 1, 1, 12
     - in, out, in
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - 1, 1, 2
     - out, in, out
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - 1, 1, 12
     - in, out, in
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - 1, 1, 32, 2
     - out, in, out, out

Bus fields
----------

A bus of W-bit fields carries field i in bits ``[W*i+W-1 : W*i]``. The field
number i is the slot s, or 3s+j for source j of slot s, or the port number on
the writeback buses. W is 5 for entry indexes, 8 for predicate tags and 7 for
flag tags. Source 2 of slot 7 is therefore ``dec_src_index[119:115]`` and its
tag is ``disp_src_tag[191:184]``, and the flag tag of slot 7 is
``disp_flag_new_tag[55:49]``.

Renaming
========

Reset state
-----------

After a core reset the renamer holds the following state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Predicate map
     - Entry i holds tag i, for i = 0 to 16.
   * - Flag map
     - NZCV holds flag tag 0.
   * - Predicate free list
     - Tags 17 to ``NUM_PHYS_PRED``-1 in pop order (175 tags at 192).
   * - Flag free list
     - Flag tags 1 to 127 in pop order.
   * - Busy bits
     - All clear (all tags ready).
   * - Groups
     - None in flight. The next group ID is 0. All checkpoint valid bits are
       clear.
   * - Errors
     - All sticky error bits are clear.

Pipeline and latency
--------------------

A group is accepted in a cycle in which ``dec_valid`` and ``dec_ready`` are
both 1. We call that cycle 0 of the group. In cycle 2 the group takes its
group ID and its new tags and updates the maps, and in cycle 4 it is on the
``disp_*`` outputs. The latency from acceptance to ``disp_valid`` is therefore
exactly four cycles, unless a flush squashes the group. The next group can be
accepted in cycle 1, and it sees all mappings that this group made.

Groups leave in acceptance order, and group IDs count up by one modulo 64 from
0 after reset. A group with no valid operation is legal. It takes a group ID,
leaves on ``disp_*`` with all ``disp_op_valid`` bits 0, and must be committed.

A group is in flight from its cycle 2 until it is committed or squashed.

Free-list order
---------------

Both free lists are FIFOs, and all tag values can be predicted.

* A group pops its new tags from the head of each list in slot order, slot 0
  first. Only valid operations with a predicate write to a non-reserved entry
  pop a predicate tag, and only valid operations with ``dec_flag_write`` pop a
  flag tag.
* A commit pushes the freed old tags of its group at the tail of each list in
  slot order.
* A flush moves the head back, so the tags of undone writers are popped again
  later in the same order.

Output values
-------------

All ``disp_*`` bits are defined in all cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outputs
   * - ``disp_valid`` = 0
     - All ``disp_*`` outputs are 0.
   * - Slot with ``disp_op_valid`` = 0
     - All fields of the slot are 0, including ``disp_merge_ready``.
   * - Source j with ``dec_src_valid`` = 0, or a reserved index
     - Tag 0 and ready 0.
   * - Source j with a valid index
     - Tag of the entry and its ready bit.
   * - Predicate write to entry e
     - ``disp_new_tag`` is the popped tag, and ``disp_old_tag`` is the mapping
       of e before this operation.
   * - No predicate write, or a reserved destination
     - ``disp_new_tag`` and ``disp_old_tag`` are 0.
   * - Merging write
     - ``disp_merge_ready`` is the ready bit of ``disp_old_tag``.
   * - Zeroing write, no predicate write, or a reserved destination
     - ``disp_merge_ready`` is 1.
   * - ``dec_flag_read``
     - ``disp_flag_src_tag`` is the NZCV mapping, with its ready bit.
   * - No ``dec_flag_read``
     - ``disp_flag_src_tag`` and ``disp_flag_src_ready`` are 0.
   * - ``dec_flag_write``
     - ``disp_flag_new_tag`` is the popped flag tag, and
       ``disp_flag_old_tag`` is the NZCV mapping before this operation.
   * - No ``dec_flag_write``
     - ``disp_flag_new_tag`` and ``disp_flag_old_tag`` are 0.

The mapping of an entry as seen by slot s is the new tag of the last slot
before s in the same group that writes the entry, and otherwise the map entry
left by the older groups. An operation does not see its own destination. One
that reads and writes P3 reads the old mapping of P3. The same rule
gives the NZCV mapping of a flag reader and the old flag tag of a flag writer.

Ready bits and writeback
------------------------

A tag is ready when its busy bit is clear. A tag is set busy when it is
allocated, and its busy bit is cleared by a writeback that names it. The ready
bit of a source, of a merge source and of a flag source follows these rules:

* A tag produced by an earlier slot of the same group is not ready.
* A writeback that is on the pins in cycle w is seen by all groups that
  leave in cycle w+2 or later.
* The same writeback is not seen by a group that leaves in cycle w+1 or
  earlier. Dispatch covers that gap itself by snooping the writeback buses in
  the cycle a group leaves and in the cycle before.

The rule is exact, and each ready bit can be checked. A writeback of a tag
that is not busy has no effect.

Flow control on decode
======================

``dec_ready`` is 0 while the core is in reset (see Resets).
Otherwise it comes from a flop, and its value for cycle t is decided in
cycle t-1. It is 1 in cycle t exactly when all of the following held in cycle
t-1:

* The core was out of reset and no recovery was active.
* ``rob_flush_valid`` was 0.
* The groups in flight, plus the groups accepted and not yet in cycle 2, plus
  one, came to at most 64.
* For each free list, the tags left after the pops of all groups accepted up
  to and including t-1 were at least the need.

The need is the demand of the group on the link in cycle t-1 when that group
was valid and refused, and when neither a flush nor a recovery nor a reset
was under way in t-1. Otherwise the need is eight. The demand of a
group is its number of valid operations with a predicate write to a
non-reserved entry (predicate list), or with ``dec_flag_write`` (flag list).
A group whose demand is covered therefore waits at most one cycle, and after
an idle cycle on the link an eight-writer group is not accepted with fewer
than eight free tags.

A commit in cycle C enters the free counts and the in-flight count of each
cycle from C+4, and of no cycle up to C. In between either value is correct.
``dec_ready`` must therefore be 1 when the conditions hold with only the
commits up to t-5 counted, and must be 0 when they fail with all commits up to
t-2 counted. The end of a restore is not visible at the ports, and there the
bounds in Timing bounds apply.

Decode must keep the following rules:

* A group that is presented and refused is presented unchanged in the next
  cycle. The only exception is the cycle after a cycle with
  ``rob_flush_valid`` = 1, in which decode may withdraw the group or present
  another one. A flush thus cancels a group that is waiting on the link.
* From L2 of a core reset (see Resets) until the first cycle with
  ``dec_ready`` = 1 after it, the link may change freely. Any group fits
  the free lists after a reset.
* At most one operation of a group asks for a checkpoint. Decode starts a new
  group at a second one.

Commit
======

A commit is a transfer in a cycle in which ``rob_commit_valid`` and
``rob_commit_ready`` are both 1. It retires the oldest group in flight.

For each slot whose predicate write bit is set in the history row and whose
``rob_commit_mask`` bit is 1, the old predicate tag is freed. Flag writers
free their old flag tags by the same rule. A write bit stays set only for
writers that no flush has undone, so the mask bits of undone slots do not
matter. Freed tags can be popped, and are counted in ``PRED_FREE`` and
``FLAG_FREE``, from cycle C+4 at the latest for a commit in cycle C.

``rob_commit_ready`` is 1 except in these cases:

* While the core is in reset, and in the first cycle after it.
* From the cycle after a walk's flush until the walk's last row is applied.
  A restore does not stop commits.

The reorder buffer commits only groups that have left ``disp_*``. In a
cycle with no group in flight a commit is a protocol error and is dropped.

Checkpoints
===========

An operation with ``dec_checkpoint`` asks for a snapshot of the state right
after it, which holds both maps and the heads of both free lists. Each group
ID has a checkpoint valid bit and the checkpointed slot. For a group that
asks, the snapshot is written and the bit is set in cycle 3. The bit is
cleared when the group commits or is squashed, and also when a flush undoes
the checkpointed operation of a kept group. A group squashed before cycle 3
writes no snapshot. When several operations of one group ask, only the lowest
slot's request is taken, and that is a protocol error.

Flush
=====

A flush names group G, slot k and keep. Its first undone position is slot k+1
of G when keep is 1, and slot 0 of G when keep is 0. Positions are ordered by
age from the oldest group in flight::

    position = 8 * ((G - oldest group ID) mod 64) + (keep ? k + 1 : 0)

A lower position is older. The writers at or after the first undone position
are undone, and the groups younger than G are squashed.

Validity
--------

A flush is valid when all of the following hold in its cycle F, after a commit
in the same cycle has been applied:

* G is in flight.
* G has left ``disp_*``, that is it left in F-1 or earlier.
* For a restore, keep is 1, G has a valid checkpoint, and k is the
  checkpointed slot.

An invalid flush is dropped whole. Nothing is squashed and nothing changes,
except that its sticky error bit is set.

Squash
------

A valid flush in cycle F squashes the groups that are between cycle 0 and
cycle 3 in F, including a group accepted in F. None of them leaves on
``disp_*``. The group on ``disp_*`` in cycle F is always younger than any legal
flush point. It is still delivered, because the flush arrives too late to
withdraw it, and dispatch and the reorder buffer must drop it after a valid
flush. Group IDs and
tags of squashed groups are used again by the groups that follow recovery.

Restore
-------

A restore (``rob_flush_walk`` = 0) loads the snapshot of G. Both maps and both
heads return to their state right after slot k of G, the next group ID becomes
G+1, and the checkpoint valid bits of the squashed groups are cleared. The
write bits of slots k+1 to 7 of G are cleared. Commits continue during the
restore.

Walk
----

A walk (``rob_flush_walk`` = 1) reads the history rows one a cycle, from the
youngest group renamed before or in F back to G. The undone slots are all
slots of younger groups and the slots of G at or after the first undone
position. Each map entry returns to the old tag of the oldest undone writer of
the entry, and each head moves back by the number of undone writers. The next
group ID becomes G+1 when keep is 1 and G when keep is 0, and the write bits
of the undone slots are cleared.

Restore and walk leave the same state. The state after recovery is the state
right before the first undone position, with the heads moved back so that the
undone writers' tags are popped again in the same order.

Flush during recovery
---------------------

Recovery is active from the cycle after a valid flush until the restore or
the walk has finished. A walk is active while ``rob_commit_ready`` is 0
after its flush. A flush that arrives during recovery
is compared by first undone position with the current target.

* When it is not older (equal or younger), it is ignored and sets no error
  bit. A flush that names a group no longer in flight counts as younger.
* When it is older, the recovery is extended to it. A walk in progress goes on
  back to the new position. A restore in progress first completes its load and
  its row clearing, and a walk then runs from the youngest group still in
  flight back to the new position, with commits held as for any walk. The
  older flush is carried out as a walk whatever ``rob_flush_walk`` says,
  because the walk leaves the same state. No checkpoint check applies to
  it.

Because keep enters the position, a flush of (G, k) with keep = 0 that
arrives during a recovery to (G, k) with keep = 1 is older and extends it.
After a recovery ``dec_ready`` follows the rule in Flow control on decode, which
takes eight writers for any decision made in a cycle with a flush or a
recovery.

Protocol errors
===============

Each cause of protocol error has a sticky bit in ``STATUS``. Bits 8 to 13 are
cleared over AXI, and ``STATUS[0]`` is their OR.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Bit
     - Cause
     - Outcome
   * - 8
     - A flush names a group that is not in flight, or one that has not left
       ``disp_*``.
     - The flush is dropped.
   * - 9
     - A restore names a group without a valid checkpoint, or has keep = 0, or
       k differs from the checkpointed slot.
     - The flush is dropped.
   * - 10
     - A commit with no group in flight.
     - The commit is dropped.
   * - 11
     - The commit mask leaves out a slot whose write bit is set.
     - That old tag is not freed, and stays out of the free list until the
       next core reset.
   * - 12
     - More than one valid operation of a group asks for a checkpoint.
     - Only the lowest slot's request is taken.
   * - 13
     - A valid operation uses a reserved index (17 to 31) in a used source or
       a predicate destination.
     - A destination does no predicate write. A source gives tag 0 and ready 0.

A restore that fails the check of bit 8 may set bit 9 as well, and the choice
is free. Bits 12 and 13 are set for each accepted group that is not squashed.
A group squashed in the pipeline may set them or not. When an error and an
AXI clear of the same bit meet in one cycle, the bit stays set.

Registers
=========

The slave decodes byte addresses and ignores ``addr[1:0]``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000``
     - ``CONFIG``
     - RO
     - [8:0] physical predicate registers (192), [24:16] physical flag
       registers (128).
   * - ``0x004``
     - ``STATUS``
     - RO, W1C
     - [0] protocol error, the OR of [13:8]. [1] recovery active. [2] walk
       active. [13:8] sticky error bits 8 to 13, W1C.
   * - ``0x008``
     - ``PRED_FREE``
     - RO
     - [8:0] free predicate tags.
   * - ``0x00C``
     - ``FLAG_FREE``
     - RO
     - [7:0] free flag tags.
   * - ``0x010``
     - ``IN_FLIGHT``
     - RO
     - [6:0] groups in flight, [13:8] oldest group ID, [21:16] next group
       ID.
   * - ``0x100`` + 4i
     - ``PRED_MAP[i]``
     - RO
     - [7:0] speculative tag of entry i (P0 to P15, FFR), i = 0 to 16.
   * - ``0x180``
     - ``FLAG_MAP``
     - RO
     - [6:0] speculative tag of NZCV.

Unused bits read as 0. After reset ``PRED_FREE`` reads 175 and ``FLAG_FREE``
127, and with no group in flight they return to those values unless bit 11
has lost a tag.

Transfers and responses
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - Read of a mapped address
     - OKAY with the register value.
   * - Read of an unmapped address
     - SLVERR with data 0.
   * - Write to ``STATUS``
     - OKAY. Each of bits [13:8] is cleared where ``wdata`` is 1 and
       ``wstrb[1]`` is 1. Other bits and lanes are ignored.
   * - Write to any other mapped address
     - SLVERR, no effect.
   * - Write to an unmapped address
     - SLVERR, no effect.
   * - Transfer accepted before a core reset and not answered by its L2
     - SLVERR, read data 0 (see Resets).

AW and W may arrive in either order or together. The slave holds one write
and one read at a time, and reads and writes are independent of each other.
``arready`` is 0 while a read is held, and ``awready`` and ``wready`` are 0
while a write is held. ``rvalid`` rises within three ``clk_axi`` cycles of
the AR handshake, and ``bvalid`` within three cycles of the later of the AW
and W handshakes. A response stays stable until it is taken. A read whose AR
handshake is at or after the B handshake of a STATUS write sees the clear.

Read values
-----------

A read returns the register as it was in some core cycle between the AR
handshake and the rise of ``rvalid``. A rename, a commit or an error in
core cycle c shows in the registers from cycle c+1, except that freed tags
join the free counts up to four cycles after their commit. When renames,
commits or recovery are under way, any value that the register held in that
window is correct. A read is exact when no recovery is active and nothing has
been accepted, committed, flushed or written back in the eight core cycles
before the AR handshake and until the R handshake.

Resets
======

Each reset pin goes through a two-flop synchronizer in its clock domain.
We count the rising edges of the domain's clock at which the pin is sampled
low as L1, L2, and so on, and those at which it is sampled high again as H1,
H2, and so on. The synchronized reset is high from L2 to H2, and the domain is
in reset in the cycles between those two edges. Its flops take their reset
values at L3 and keep them until H3, which is the first edge at which they
load new state. A span from one edge to another covers the cycles that begin
at the first edge and end at or before the second. No port accepts a transfer
while the logic behind it is in reset, so the ready outputs are gated by the
synchronized reset as well as driven from flops.

Each pin must be held low for at least four rising edges of its clock,
that is four of ``clk_core`` (5.2 ns at 770 MHz) for ``rst_core_n`` and four
of ``clk_axi`` (10.4 ns) for ``rst_axi_n``. The minimum follows from the
synchronizer. One edge may be lost when the pin changes near it, and the
synchronized reset then stays high over the remaining three edges. The core
needs one edge to clear its flops, and the slave sees a core reset only at a
``clk_axi`` edge, which comes at alternate ``clk_core`` edges, so two are
needed.
The fourth edge is margin. The AXI reset uses the same count, although two
edges would do.

In ``test_mode`` the pins drive the synchronized resets directly. The rest of
this section assumes ``test_mode`` = 0.

Core reset
----------

A core reset alone clears the whole renamer to its reset state. Neither the
decode link nor the commit link accepts a transfer while it lasts.

* ``dec_ready`` and ``rob_commit_ready`` are 0 from L2 to H3.
* ``rob_flush_valid`` and the writeback buses are ignored from L2 to H2. From
  H2 they are taken as usual. A flush in the cycle before H3 names no group in
  flight and sets error bit 8.
* ``disp_valid`` and the other ``disp_*`` outputs are 0 from L3 to H3. A group
  that leaves in the cycle that begins at L2 is lost with the other groups in
  flight, and dispatch and the reorder buffer restart with the renamer.
* ``axi_arready``, ``axi_awready`` and ``axi_wready`` are 0 from L2 to H2.
  A transfer that was accepted before L2 and has no response on the bus by L2
  is answered with SLVERR and read data 0. A response already on the bus stays
  until it is taken.

From H3 the renamer follows the normal rules. ``dec_ready`` is 1 again by the
cycle after H3, and the first group may be accepted then. The AXI readies may
rise from H2, and a transfer accepted after that is answered as usual, with
the reset state if it reads the renamer.

AXI reset
---------

An AXI reset alone clears only the slave. Renaming, commits, flushes and the
sticky bits are not disturbed.

* ``axi_arready``, ``axi_awready`` and ``axi_wready`` are 0 from L2 to H2
  of ``clk_axi``.
* ``axi_bvalid`` and ``axi_rvalid`` are 0 from L2 until the slave answers a
  new transfer. A transfer accepted and not yet completed is dropped without a
  response, and a STATUS clear in such a write may or may not take effect.

The slave may accept a transfer again from the cycle that begins at H2.

Both resets
-----------

When the resets overlap, each domain follows the rule above. Once both have
ended, the design is in its reset state whatever it held before.

Timing bounds
=============

The RTL meets these bounds, and the bench checks them as upper limits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Bound
   * - Accepted in cycle t
     - On ``disp_*`` in cycle t+4 exactly.
   * - Refused group whose demand is covered
     - Accepted in the next cycle.
   * - Restore flushed in cycle F
     - ``dec_ready`` is 0 from F+1 and 1 again by F+6.
   * - Walk flushed in cycle F over R rows
     - ``rob_commit_ready`` is 0 from F+1 and 1 again by F+R+6.
       ``dec_ready`` is 1 again at most one cycle after
       ``rob_commit_ready``.
   * - Recovery extended by a flush in cycle F2
     - ``rob_commit_ready`` is 0 from F2+1 and 1 again by F2+R+12.
       ``dec_ready`` is 1 again at most one cycle after it.
   * - Commit in cycle C
     - Freed tags counted and poppable from C+4.
   * - Core reset released (edge H3, see Resets)
     - ``dec_ready`` 1 again by the cycle after H3.

R counts the history rows from the youngest group renamed in or before the
first flush cycle back to the flushed group, both included. For an extended
recovery the flushed group is the one named in F2. The bounds assume
that nothing else holds ``dec_ready``, such as an empty free list or 64
groups in flight.

Throughput and latency
======================

The testbench measures two figures.

``group_rate_pct``
   Groups accepted per 100 cycles over the steady window of the sustained
   workload, with decode always valid and free registers. The limit is at
   least 100, that is one group a cycle.

``latency_cycles``
   The largest distance in a run from a group's first cycle with
   ``dec_valid`` high to its ``disp_valid`` cycle. Only groups count for
   which, in each cycle from that first cycle to acceptance, the core was out
   of reset and recovery, no flush arrived, fewer than 64 groups were in
   flight or accepted, and each free list less the tags owed covered the
   group's demand, all counted as in Flow control on decode with commits
   entering four cycles late. The limit is at most 5 cycles. A covered group
   is accepted in its first cycle or the next, so the design gives 4 or 5.

One group per cycle is sustained while, for each list, the demands of the
last D+8 accepted groups plus eight do not exceed the free tags after reset.
D is the commit distance, from the cycle a group leaves ``disp_*`` to its
commit. With eight writers in each group this holds up to D = 12 on the
predicate list and D = 6 on the flag list. The design plan derives both
figures. The flag-heavy run prints its rate as ``flag_group_rate_pct``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Commit and flush in one cycle
     - The commit is taken if ``rob_commit_ready`` is 1, and the flush is
       checked against the state after it. A flush of the group committed
       in the same cycle is therefore invalid (bit 8).
   * - Commit during a restore
     - Taken. A commit of G frees only the slots that the restore kept.
   * - Commit during a walk
     - Not taken while ``rob_commit_ready`` is 0. A commit in the walk's own
       flush cycle is taken.
   * - Flush during a restore or a walk
     - The older first undone position wins (Flush during recovery).
   * - Flush near the end of a restore
     - In F+1 to F+5 of a restore, a flush that would be ignored during
       recovery may instead be handled as a new flush. Either outcome is
       correct.
   * - Group on ``disp_*`` in a flush cycle
     - Delivered. Dispatch and the reorder buffer drop it when the flush is
       valid.
   * - Group accepted in a flush cycle
     - Squashed by a valid flush, kept after an invalid one.
   * - Group waiting on the link at a flush
     - Cancelled. Decode may withdraw or replace it in the next cycle. Its
       demand is used only once it has been held in a cycle with no flush and
       no recovery.
   * - Decode during a core reset
     - Nothing is accepted, and the first cycle after the reset assumes eight
       writers.
   * - Writeback in or before the flush cycle of a squashed operation
     - Legal, and it clears the busy bit. No writeback may come for that
       operation after the flush cycle.
   * - Writeback and allocation of one tag in one cycle
     - The allocation wins and the tag is busy. A legal back end does not do
       this.
   * - Writeback and a group leaving
     - Seen from the group that leaves two cycles after the writeback.
   * - AXI read during recovery
     - OKAY, with any value held between the AR handshake and ``rvalid``.
   * - AXI read or write during a core reset
     - Not accepted. A transfer accepted before is answered with SLVERR.
   * - AXI transfer during an AXI reset
     - Not accepted. A transfer accepted before is dropped.
   * - AXI read of ``STATUS`` during a clear
     - The value before or after the clear.
   * - Protocol error and AXI clear of its bit
     - The bit stays set.
   * - Core reset during recovery
     - The reset wins and the renamer returns to its reset state.

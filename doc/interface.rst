=================================
Narva-PRN interface specification
=================================

Narva-PRN renames the predicate and condition-flag operands of a group of up to
eight operations a cycle. Decode presents a group on a valid/ready link,
and four cycles later the renamed group leaves on the dispatch outputs with
source, old-destination and new-destination tags and a ready bit for each
source. The reorder buffer commits groups in order and flushes them, and the
execution units report completed tags on the writeback buses. An AXI4-Lite
slave gives debug readback of the maps, the free counts, the error bits and
two counters of the cycles in which decode was refused, by cause.

The predicate map has 17 entries (P0 to P15, and FFR as entry 16) with 8-bit
tags into ``NUM_PHYS_PRED`` = 160 physical predicate registers. The parameter
may be set from 160 to 224 in steps of 8, and the tag width stays 8 bits. The
figures below are for 160. The flag map has one entry (NZCV) with 7-bit tags
into 128 physical flag registers.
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
     - Tags 17 to ``NUM_PHYS_PRED``-1 in pop order (143 tags).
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
exactly four cycles, unless a flush squashes the group first. The next group
can be accepted in cycle 1, and it sees all mappings that this group made.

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
t-2 counted. In the RTL the in-flight count drops from C+1 and the freed tags
are counted from C+3, and ``dec_ready`` can rise on them from C+4.

Recovery starts in the cycle after a valid flush (see Flush during
recovery). A valid flush in cycle F therefore keeps ``dec_ready`` at 0 from
F+1 until the cycle after recovery ends, and an invalid one keeps it at 0
only in F+1.

Decode must keep the following rules:

* A group that is presented and refused is presented unchanged in the next
  cycle. The only exception is the cycle after a cycle with
  ``rob_flush_valid`` = 1, in which decode may withdraw the group or present
  another one. A flush thus cancels a group that is waiting on the link.
* From L4 of a core reset (see Resets) until the first cycle with
  ``dec_ready`` = 1 after it, the link may change freely. Any group fits
  the free lists after a reset.
* At most one operation of a group asks for a checkpoint. Decode starts a new
  group at a second one.

Stall counters
--------------

``STALL_FREE`` and ``STALL_OTHER`` (see Registers) count the refused cycles:
the ``clk_core`` cycles in which ``dec_valid`` is 1 and ``dec_ready`` is 0,
outside a core reset. A cycle is inside a core reset when ``dec_ready`` is 0
in it by the reset rule, that is from the cycle that begins at L4 up to and
including the cycle that begins at H4 (see Core reset). Each refused cycle
outside a core reset is counted once, in one of the two counters, so their sum
grows by exactly the number of such cycles seen at the ports.

The split follows the RTL's terms for the conditions above, checked in cycle
t-1 for a refused cycle t. The cycle goes to ``STALL_OTHER`` when any of these
held in t-1, whatever the free lists:

* ``rob_flush_valid`` was 1 (a valid flush or an invalid one);
* a recovery started or was active. These are the cycles in which the rule
  for flushes above holds ``dec_ready`` at 0: for a valid flush in cycle F,
  t from F+2 to the cycle after the recovery ends, a recovery extended by a
  later flush included;
* the group-slot condition failed: the groups in flight, plus the groups
  accepted before t-1 and not yet in cycle 2, plus one for a group accepted
  in t-1, plus one, came to more than 64. Here a commit in cycle C leaves the
  in-flight count from C+1.

It goes to ``STALL_FREE`` otherwise, that is when only a free list
(predicate or flag) could not cover the need. Here the tags freed by a commit
in cycle C are counted from C+3. A cycle with reasons of both kinds goes to
``STALL_OTHER``. For example, with 64 groups in flight and no free flag tag,
a commit in C that frees two flag tags makes C+1 a ``STALL_OTHER`` cycle, and
C+2 and C+3 ``STALL_FREE`` cycles when decode holds a group with a flag
writer throughout; ``dec_ready`` can be 1 from C+4.

Each counter is 32 bits and wraps from 2\ :sup:`32` - 1 to 0. Both are 0 after
a core reset (see Core reset) and are not disturbed by an AXI reset alone.

Commit
======

A commit is a transfer in a cycle in which ``rob_commit_valid`` and
``rob_commit_ready`` are both 1. It retires the oldest group in flight, which
must have left ``disp_*`` in an earlier cycle. A commit when no group is in
flight, or when the oldest group has not yet left ``disp_*``, is a protocol
error and is dropped, because the history row of such a group may not have
been written.

For each slot whose predicate write bit is set in the history row and whose
``rob_commit_mask`` bit is 1, the old predicate tag is freed. Flag writers
free their old flag tags by the same rule. A write bit stays set only for
writers that no flush has undone, so the mask bits of undone slots do not
matter. This also holds when the target group of a restore commits while the
restore is under way. Such a commit frees only the kept slots 0 to k, whatever
the mask bits of slots k+1 to 7, and sets no error for them.

For a commit in cycle C the freed tags can be popped from C+4. ``PRED_FREE``
and ``FLAG_FREE`` count them from C+4 at the latest.

``rob_commit_ready`` is 1 except in these cases:

* From L4 of a core reset to H5 (see Resets).
* From the cycle after a valid walk flush until the walk has applied its
  last row (see Walk).
* In the cycle after a flush that arrives during recovery or in the cycle
  right after another flush. Such a flush is classified only in the next
  cycle, and that cycle is lost even when the flush is then ignored or
  dropped. When the flush extends the recovery, ``rob_commit_ready`` stays 0
  until the walk has applied its last row.

A restore does not stop commits.

Checkpoints
===========

An operation with ``dec_checkpoint`` asks for a snapshot of the state right
after it, which holds both maps and the heads of both free lists. Each group
ID has a checkpoint valid bit and the checkpointed slot. For a group that
asks, the snapshot is written and the bit is set in cycle 3. The bit is
cleared when the group commits or is squashed, and also when a flush undoes
the checkpointed operation of a kept group. A flush clears these bits at the
end of the cycle in which it is checked. A squashed group does not get its bit
set, even when its cycle 3 falls in that cycle. When several valid operations
of one group ask, only the lowest slot's request is taken, and that is a
protocol error.

Flush
=====

A flush names group G, slot k and keep. Its first undone position is slot k+1
of G when keep is 1, and slot 0 of G when keep is 0. Positions are ordered by
age from the oldest group in flight::

    position = 8 * ((G - oldest group ID) mod 64) + (keep ? k + 1 : 0)

A lower position is older. The writers at or after the first undone position
are undone, and the groups younger than G are squashed.

In the cycle F in which ``rob_flush_valid`` is 1 the flush is only registered.
It is checked in F+1, and a valid flush squashes and starts its recovery
there. The error bits of an invalid flush are set at the end of F+1.

Validity
--------

A flush is valid when all of the following hold:

* G is in flight in F, after a commit in F has been applied. A group squashed
  by a flush that is checked in F or earlier is no longer in flight.
* G has left ``disp_*``, that is it left in F-1 or earlier.
* For a restore, keep is 1, G has a valid checkpoint, and k is the
  checkpointed slot.

An invalid flush is dropped whole. Nothing is squashed and nothing changes,
except that its sticky error bit is set. A flush that arrives during recovery
follows the rules in Flush during recovery.

Squash
------

A valid flush squashes all groups younger than G at the end of F+1, and G as
well when keep is 0. The
groups accepted from F-2 to F are then in cycles 1 to 3 and do not leave on
``disp_*``. No group is accepted in F+1, because ``dec_ready`` is 0 then.

The groups on ``disp_*`` in F and in F+1 were accepted in F-4 and F-3, and
they are squashed too. They are always younger than any legal flush point,
because a flush names only a group that left before F. Both are still
delivered, because the flush arrives too late to withdraw them, and dispatch
and the reorder buffer must drop both after a valid flush.

The groups renamed in F and F+1 have already taken their tags and updated the
maps. A walk reads their rows and undoes them, and a restore discards them
when it loads the snapshot. Group IDs and tags of squashed groups are used
again by the groups that follow recovery.

Restore
-------

A restore (``rob_flush_walk`` = 0) loads the snapshot of G. Both maps and both
heads return to their state right after slot k of G, the next group ID becomes
G+1, and the checkpoint valid bits of the squashed groups are cleared. The
write bits of slots k+1 to 7 of G are cleared. Commits continue during the
restore. A restore flushed in F runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - F+1
     - Check and snapshot read. The squash, the next group ID G+1 and the
       cleared checkpoint valid bits take effect at the end of the cycle.
   * - F+2
     - The write bits of slots k+1 to 7 of row G are cleared at the end of
       the cycle.
   * - F+3
     - The maps and heads are loaded at the end of the cycle. This is the
       last cycle of the recovery.
   * - F+5
     - ``dec_ready`` can be 1 again. It is 0 from F+1 to F+4.

Walk
----

A walk (``rob_flush_walk`` = 1) reads the history rows one a cycle, from the
youngest group renamed in or before F+1 back to G. The undone slots are all
slots of younger groups and the slots of G at or after the first undone
position. Each map entry returns to the old tag of the oldest undone writer of
the entry, and each head moves back by the number of undone writers. The next
group ID becomes G+1 when keep is 1 and G when keep is 0, at the end of F+1,
and the write bits of the undone slots are cleared.

R counts the history rows from the youngest group renamed in or before F back
to G, both included. A group accepted in F-1 is renamed in F+1, and the walk
reads its row too. The walk therefore reads W rows, where W is R+1 when a
group was accepted in F-1 and R otherwise. When keep is 1 and k is 7, no slot
of G is undone, and the walk stops at row G+1: R and W then count the rows
back to G+1, and row G+1 is read last. A walk that undoes nothing (keep 1,
k 7, and G the youngest group renamed in or before F+1) reads no row. Its
recovery ends in F+2, ``rob_commit_ready`` is 1 again in F+3 and
``dec_ready`` can be 1 again in F+4. A walk flushed in F runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Action
   * - F+1
     - Check. The squash and the next group ID take effect at the end of the
       cycle. ``rob_commit_ready`` is 0 from this cycle.
   * - F+2
     - Wait, because the group renamed in F+1 writes its row in this cycle.
   * - F+3 to F+W+2
     - One row read a cycle, youngest first. Row G is read last.
   * - F+5 to F+W+4
     - Each row is applied to the maps and heads, and its undone write bits
       are cleared, two cycles after it is read. F+W+4 is the last cycle of
       the recovery.
   * - F+W+5
     - ``rob_commit_ready`` is 1 again.
   * - F+W+6
     - ``dec_ready`` can be 1 again.

Restore and walk leave the same state. The state after recovery is the state
right before the first undone position, with the heads moved back so that the
undone writers' tags are popped again in the same order.

Flush during recovery
---------------------

Recovery is active from the check cycle F+1 of a valid flush to the last
cycle of its restore or walk, as given above. A flush that arrives during
recovery is checked in the next cycle like any other. When recovery is still
active in that cycle, the flush is compared by first undone position with the
current target. Otherwise it is handled as a new flush. For a restore flushed
in F, the flushes that arrive in F+1 and F+2 are compared and those from F+3
on are new. For a walk, the flushes that arrive from F+1 to F+W+3 are
compared. Each flush that arrives during recovery costs one cycle of commits
(see Commit).

A compared flush has one of three outcomes:

* When it names a group that is not in flight, it sets error bit 8 at the end
  of its check cycle and is dropped, whatever its age. A group squashed by a
  check is out of flight for each flush that arrives in that check cycle or
  later.
* When it is not older (equal or younger), it is ignored and sets no error
  bit.
* When it is older, the recovery is extended to it. The squash and the new
  next group ID take effect at the end of its check cycle. A walk in progress
  goes on back to the new position. If it has already read the row of its old
  target group, it reads that row again for the newly undone slots only. A
  restore in progress first completes its load and its row clearing, and a
  walk then runs from G, which is now the youngest group in flight, back to
  the new position, with commits held as for any walk. The older flush is
  carried out as a walk whatever ``rob_flush_walk`` says, because the walk
  leaves the same state. No checkpoint check applies to it, and it does not
  set bit 9.

For an extending flush that arrives in F2, let n be the number of groups by
which its group is older than the old target group (0 for the same group).
Where the extending flush has keep 1 and k 7, its own group G' is not undone,
and n counts back to G'+1 instead.
The extended recovery then ends as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Rows read
     - ``rob_commit_ready`` 1 again
   * - Restore extended, F2 is F+1 or F+2
     - From G back to the new group, in F2+2 to F2+n+2.
     - F2+n+5
   * - Walk extended, F2 at most F+W
     - n more rows after row G, or n+1 after row G+1 when the current target
       has keep 1 and k 7.
     - F+W+n+5, or F+W+n+6 in that case
   * - Walk extended, F2 from F+W+1 to F+W+3
     - Row G again in F2+2, then n more rows.
     - F2+n+5

``rob_commit_ready`` is 0 from F2+1 in each case.

In each case the last cycle of the recovery is the one before
``rob_commit_ready`` returns, and ``dec_ready`` can be 1 again one cycle after
``rob_commit_ready``.

The target group of a restore may commit while the restore is under way. With
no group left in flight, each later flush of that recovery sets bit 8. The
target group of a walk cannot commit, because ``rob_commit_ready`` is 0
throughout the walk.

Because keep enters the position, a flush of (G, k) with keep = 0 that
arrives during a recovery to (G, k) with keep = 1 is older and extends it.
After a recovery ``dec_ready`` follows the rule in Flow control on decode, which
takes eight writers for any decision made in a cycle with a flush or a
recovery.

Protocol errors
===============

Each cause of protocol error has a sticky bit in ``STATUS``. Bits 8 to 13 are
cleared over AXI, and ``STATUS[0]`` is their OR. The last column gives the
core cycle at whose end the bit is set, for a flush in F, a commit in C, or in
the cycles of the group.

.. list-table::
   :header-rows: 1
   :widths: 7 45 30 18

   * - Bit
     - Cause
     - Outcome
     - Set at the end of
   * - 8
     - A flush names a group that is not in flight, or one that has not left
       ``disp_*``. This applies during recovery too.
     - The flush is dropped.
     - F+1
   * - 9
     - A restore that is not compared with a recovery names a group without a
       valid checkpoint, or has keep = 0, or k differs from the checkpointed
       slot.
     - The flush is dropped.
     - F+1
   * - 10
     - A commit with no group in flight, or whose oldest group has not left
       ``disp_*``.
     - The commit is dropped.
     - C
   * - 11
     - The commit mask leaves out a slot whose write bit is set.
     - That old tag is not freed, and stays out of the free list until the
       next core reset.
     - C+1
   * - 12
     - More than one valid operation of a group asks for a checkpoint.
     - Only the lowest slot's request is taken.
     - cycle 1
   * - 13
     - A valid operation uses a reserved index (17 to 31) in a used source or
       a predicate destination.
     - A destination does no predicate write. A source gives tag 0 and ready 0.
     - cycle 1

A restore that fails the check of bit 8 sets only bit 8. Bits 12 and 13 are
set for each accepted group, also when a flush squashes it later.

A write to ``STATUS`` clears its bits once, at the end of the core cycle that
begins with the rise of ``axi_bvalid``. The slave holds the clear for one
``clk_axi`` cycle, which is two core cycles, and only the first of them
clears. An error that is detected in that cycle or later therefore leaves its
bit set.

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
     - [8:0] physical predicate registers (160), [24:16] physical flag
       registers (128), [31:28] revision (1).
   * - ``0x004``
     - ``STATUS``
     - RO, W1C
     - [0] protocol error, the OR of [13:8]. [1] recovery active. [2] walk
       active. [1] and [2] read 1 from the cycle after the check that starts
       the recovery (for [2], the walk) to its last cycle. [13:8] sticky
       error bits 8 to 13, W1C.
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
     - [6:0] groups in flight, [13:8] oldest group ID, or the next group
       ID when none is in flight, [21:16] next group ID.
   * - ``0x014``
     - ``STALL_FREE``
     - RO
     - [31:0] refused cycles on decode for a short free list only (see Stall
       counters).
   * - ``0x018``
     - ``STALL_OTHER``
     - RO
     - [31:0] refused cycles on decode for a flush, a recovery or the group
       limit, a short free list included (see Stall counters).
   * - ``0x100`` + 4i
     - ``PRED_MAP[i]``
     - RO
     - [7:0] speculative tag of entry i (P0 to P15, FFR), i = 0 to 16.
   * - ``0x180``
     - ``FLAG_MAP``
     - RO
     - [6:0] speculative tag of NZCV.

Unused bits read as 0. After reset ``PRED_FREE`` reads 143 and ``FLAG_FREE``
127, and with no group in flight they return to those values unless bit 11
has lost a tag. ``STALL_FREE`` and ``STALL_OTHER`` read 0 after a core reset.

``CONFIG[31:28]`` is the revision of the register map. It is 1 in this
revision, which has the stall counters, and 0 in the first revision, which
has neither counter: there a read of ``0x014`` or ``0x018`` is a read of an
unmapped address. Software reads the field before it reads a counter.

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
   * - Transfer accepted at or before L4 of a core reset and not answered
       by L4
     - SLVERR, read data 0 (see Resets).

AW and W may arrive in either order or together. The slave holds one write
and one read at a time, and reads and writes are independent of each other.
``arready`` is 0 while a read is held, and ``awready`` and ``wready`` are 0
while a write is held. A write is held from the later of its AW and W
handshakes to its B handshake. After one of them alone, that channel's ready
is 0 and the other's stays 1. ``rvalid`` rises within three ``clk_axi`` cycles of
the AR handshake, and ``bvalid`` within three cycles of the later of the AW
and W handshakes. In the RTL both rise one ``clk_axi`` cycle after
that handshake. A response stays stable until it is taken. A read whose AR
handshake is at or after the B handshake of a STATUS write sees the clear.

Read values
-----------

A read returns the register as it was in some core cycle between the AR
handshake and the rise of ``rvalid``. In the RTL that is the core cycle that
begins at the AR handshake. A rename, a commit or an error in
core cycle c shows in the registers from cycle c+1, except that freed tags
join the free counts up to four cycles after their commit. When renames,
commits or recovery are under way, any value that the register held in that
window is correct. A read is exact when no recovery is active and nothing has
been accepted, committed, flushed or written back in the eight core cycles
before the AR handshake and until the R handshake.

A stall counter read in a core cycle holds the refused cycles that ended at or
before the start of that cycle. In the RTL a read of ``STALL_FREE`` or
``STALL_OTHER`` therefore counts every refused cycle before the one that
begins at the AR handshake and none from that cycle on. A write to either
counter is SLVERR and has no effect, as for every read-only register.

Resets
======

Each reset pin goes through a two-flop synchronizer in its clock domain. We
count the rising edges of the domain's clock at which the pin is sampled low
as L1, L2, and so on, and those at which it is sampled high again as H1, H2,
and so on. A span from one edge to another covers the cycles that begin at the
first edge and end at or before the second. The synchronizer output is high
from L2 to H2.

No port accepts a transfer while the logic behind it is in reset. Each ready
output is driven from a flop of its own clock and gated after it by the reset
as that clock sees it. It is therefore 0 from the first cycle in which the
reset is seen, before the flops behind the port are cleared. ``dec_ready`` and
``rob_commit_ready`` are gated by the internal core reset. The AXI readies are
gated by ``clk_axi`` flops that hold the AXI reset and the slave's sample of
the core reset, so no ``clk_core`` flop reaches an ``axi_*`` output.

Each pin must be held low for at least four rising edges of its clock, that is
four of ``clk_core`` (5.2 ns at 770 MHz) for ``rst_core_n`` and four of
``clk_axi`` (10.4 ns) for ``rst_axi_n``. The minimum follows from the
synchronizer. One edge may be lost when the pin changes near it, and the
synchronizer output then stays high over the remaining three edges. The core
reset needs two of those three. The renamer needs one edge to clear its flops,
and the slave must see the reset at a ``clk_axi`` edge, which comes at
alternate ``clk_core`` edges. With two edges sampled low, the early and
internal core resets (see Core reset) together cover four consecutive core
cycles, and the slave samples two of them. With a single edge they cover two
core cycles with a gap between them, and the ``clk_axi`` edges can fall so
that they sample neither. The fourth edge is margin. The AXI reset uses the
same count, although two edges would do.

In ``test_mode`` the pins bypass the synchronizers and the two-cycle delay of
the core reset. Each pin drives the internal reset of its domain directly, and
``rst_core_n`` also drives the slave's view of the core reset. Every ready
output, the AXI readies included, then falls with the core reset pin. The rest
of this section assumes ``test_mode`` = 0.

Core reset
----------

The output of the core synchronizer is the early core reset, high from L2
to H2. Two more ``clk_core`` flops delay it to the internal core reset, high
from L4 to H4, which clears the renamer. The renamer's flops take their reset
values at L5 and load new state from H5. The internal reset lasts as many
cycles as the pin is sampled low.

A core reset alone clears the whole renamer to its reset state. Up to L4 the
renamer works as usual, and groups and commits that it takes in until then are
lost with the other groups in flight. From L4 neither the decode link nor the
commit link accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Ports
     - During a core reset
   * - ``dec_ready``, ``rob_commit_ready``
     - 0 from L4 to H5. The internal reset masks both after their flops, so
       they are 0 already in the cycle that begins at L4, before the flops are
       cleared at L5. ``rob_commit_ready`` is 1 again from H5, and
       ``dec_ready`` can be 1 from H5.
   * - ``disp_valid`` and the other ``disp_*``
     - 0 from L5 to H5. A group that leaves in the cycle that begins at L4 is
       lost with the other groups in flight, and dispatch and the reorder
       buffer restart with the renamer. A group accepted at H5 leaves in the
       cycle that begins at H9.
   * - ``STALL_FREE``, ``STALL_OTHER``
     - Cleared at each edge from L5 to H4, so they read 0 from the cycle
       that begins at L5 up to and including the one that begins at H5. The
       refused cycles from L4 up to and including the one that begins at H4
       are not counted, since ``dec_ready`` is 0 in them by the reset rule,
       and counting starts again with the cycle that begins at H5. The count
       enable is a flop that the core reset clears.
   * - ``rob_flush_valid``, ``wb_*``
     - Ignored from L4 to H4, and taken as usual from H4. A flush in the cycle
       before L4 has no effect. A flush in the cycle before H5 names no group
       in flight and sets error bit 8 at the end of the cycle that begins at
       H5.
   * - ``axi_arready``, ``axi_awready``, ``axi_wready``
     - 0 from the first ``clk_axi`` edge at or after L3 to the first
       ``clk_axi`` edge at or after H5. The readies thus fall at L3 when L1 is
       a ``clk_axi`` edge and at L4 when it is not, and rise at H5 or H6
       depending on the phase of H1.

The slave samples the early and the internal core reset together in one
``clk_axi`` flop, which gates its readies and selects the response. A transfer
that was accepted at or before L4 and has no response on the bus by L4 is
answered with SLVERR and read data 0. In practice this is a handshake at the
``clk_axi`` edge at which the readies fall, and its response comes two core
edges later. A write of which only the address or only the data had been
accepted by then is completed after the reset, also with SLVERR. A ``STATUS``
write answered with SLVERR because of the reset clears nothing. A transfer
accepted at the ``clk_axi`` edge before (L1 or L2) is answered at L3 or L4
with OKAY and valid data, because the renamer is not yet in reset. A response
already on the bus stays until it is taken.

From H5 the renamer follows the normal rules, and the first group may be
accepted in the cycle that begins at H5. A transfer accepted after the AXI
readies rise is answered as usual, with the reset state if it reads the
renamer.

AXI reset
---------

An AXI reset alone clears only the slave. Renaming, commits, flushes, the
sticky bits and the stall counters are not disturbed. The slave is reset by the synchronizer output
itself, so its flops take their reset values at L3 and load new state from H3.

* ``axi_arready``, ``axi_awready`` and ``axi_wready`` are 0 from L2 to H2
  of ``clk_axi``, and 1 again from H2 unless a core reset holds them.
* ``axi_bvalid`` and ``axi_rvalid`` are 0 from L2 until the slave answers a
  new transfer. A transfer accepted and not yet completed is dropped without a
  response, and a STATUS clear in such a write may or may not take effect.

Both resets
-----------

When the resets overlap, each domain follows the rule above. Once both have
ended, the design is in its reset state whatever it held before.

Timing
======

The bounds below are what the neighbours may rely on, and the bench checks
them as upper limits. The RTL column gives the exact cycles of this design.
They assume that nothing else holds ``dec_ready``, such as an empty free list
or 64 groups in flight.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Event
     - RTL
     - Bound
   * - Accepted in cycle t
     - On ``disp_*`` in t+4.
     - The same.
   * - Refused group whose demand is covered
     - Accepted in the next cycle.
     - The same.
   * - Commit in cycle C
     - Freed tags poppable, and counted by ``dec_ready``, from C+4.
     - Poppable from C+4. ``dec_ready`` can rise on them from C+5.
   * - Restore flushed in cycle F
     - ``dec_ready`` 0 from F+1 to F+4, and 1 again at F+5.
     - ``dec_ready`` 1 again by F+6.
   * - Walk flushed in cycle F over R rows
     - ``rob_commit_ready`` 0 from F+1 to F+W+4, and 1 again at F+W+5.
       ``dec_ready`` 1 again at F+W+6.
     - ``rob_commit_ready`` 1 again by F+R+6, and ``dec_ready`` at most one
       cycle after it.
   * - Recovery extended by a flush in cycle F2
     - As in Flush during recovery.
     - ``rob_commit_ready`` 0 from F2+1 and 1 again by F2+R+12, and
       ``dec_ready`` at most one cycle after it.
   * - Core reset released (edge H5, see Resets)
     - ``dec_ready`` 1 again in the cycle that begins at H5.
     - The same.

R and W are defined in Walk. For an extended recovery R is counted back to
the group named in F2.

Throughput and latency
======================

The testbench measures these figures.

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

``writeback_seen_cycles``
   The smallest distance from a writeback on ``wb_*`` in cycle w to the
   cycle d in which a group leaves with that tag shown ready, taken over the
   last writeback of each tag since it was allocated. The rule in Ready bits
   and writeback makes it 2.

``writeback_unseen_cycles``
   The largest such distance for a tag shown busy. It must be 1.

One group per cycle is sustained while, for each list, the demands of the
last D+8 accepted groups plus eight do not exceed the free tags after reset.
D is the commit distance, from the cycle a group leaves ``disp_*`` to its
commit, and is at least 1. With eight writers in each group this holds up to
D = 8 on the predicate list (143 free tags) and D = 6 on the flag list (127).
The Narva-PRN plan derives both figures (section Sustained commit distance).
The commit distances of the sustained bench runs must lie within them. The
flag-heavy run prints its rate as ``flag_group_rate_pct``.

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
   * - Commit of a group that has not left ``disp_*``
     - Dropped, and bit 10 is set.
   * - Commit during a restore
     - Taken. A commit of G frees only the slots that the restore kept, also
       in F+1 and F+2 before the write bits of the undone slots are cleared.
   * - Commit during a walk
     - Not taken while ``rob_commit_ready`` is 0. A commit in the walk's own
       flush cycle is taken.
   * - Two flushes in consecutive cycles
     - The second is compared with the first when the first is valid, and is
       a new flush otherwise. ``rob_commit_ready`` is 0 in the cycle after
       the second.
   * - Flush during a restore or a walk
     - The older first undone position wins (Flush during recovery).
   * - Flush near the end of a restore flushed in F
     - A flush that arrives in F+1 or F+2 is compared with the target, and one
       from F+3 on is a new flush. No group is accepted before F+5.
   * - Flush naming a group squashed by an earlier flush
     - Dropped with bit 8, also during recovery, when it arrives in or after
       the check cycle of the squashing flush.
   * - Groups on ``disp_*`` in a flush cycle and the next
     - Delivered. Dispatch and the reorder buffer drop both when the flush is
       valid.
   * - Group accepted in a flush cycle
     - Squashed by a valid flush, kept after an invalid one. No group is
       accepted in the next cycle.
   * - Group waiting on the link at a flush
     - Cancelled. Decode may withdraw or replace it in the next cycle. Its
       demand is used only once it has been held in a cycle with no flush and
       no recovery.
   * - Decode during a core reset
     - A group accepted before L4 is lost with the groups in flight. Nothing
       is accepted from L4 to H5. The first group can be accepted at H5,
       whatever its demand.
   * - Writeback in or before the flush cycle of a squashed operation
     - Legal, and it clears the busy bit. No writeback may come for that
       operation after the flush cycle.
   * - Writeback of a tag in cycle 2 or 3 of the group that allocates it
     - The allocation wins and the tag is busy. A legal back end does not do
       this.
   * - Writeback and a group leaving
     - Seen from the group that leaves two cycles after the writeback.
   * - AXI read during recovery
     - OKAY, with any value held between the AR handshake and ``rvalid``.
   * - AXI read or write during a core reset
     - Not accepted while the readies are 0 (see Resets). A transfer accepted
       at the ``clk_axi`` edge at which they fall is answered with SLVERR, and
       one accepted at the edge before with OKAY and valid data.
   * - AXI transfer during an AXI reset
     - Not accepted. A transfer accepted before is dropped.
   * - AXI read of ``STATUS`` during a clear
     - The value before or after the clear.
   * - Protocol error and AXI clear of its bit
     - The bit stays set.
   * - Core reset during recovery
     - The reset wins and the renamer returns to its reset state.

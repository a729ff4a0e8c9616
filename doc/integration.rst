=============================
Narva-PRN integration notes
=============================

Narva-PRN is one hard block, ``narva_prn``, placed once in each of the 96 cores.
It sits between decode to the north, dispatch to the south, and the reorder
buffer and execution units to the east, with debug and test to the west. The
behaviour at the ports is in the Narva-PRN interface specification, and the
floorplan and budgets are derived in the Narva-PRN plan.

Outline
=======

The figures below are those of the standard outline, whose bins share one
floorplan; the floorplan check of run release-7 read the same die, core,
keep-out and 979 pins as run release-2's final layout. Block coordinates have their origin at the die's
lower-left corner, and the abstract LEF has no ORIGIN offset, so they are also
the LEF's coordinates.

.. list-table::
   :header-rows: 1

   * - Shape
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die (LEF SIZE, GDS boundary)
     - 0, 0
     - 169.884, 130.680
     - 169.884 x 130.680
   * - Core (rows)
     - 2.160, 2.160
     - 167.724, 128.520
     - 165.564 x 126.360
   * - Sensor keep-out
     - 95.498, 71.976
     - 107.498, 83.976
     - 12.000 x 12.000

The keep-out is centred at (101.498, 77.976) um, which is 60% of the core's
width and height from the core's corner.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 16 28

   * - Edge
     - Interface
     - Pins
     - Layer
     - Order
     - External budget (share of the period)
   * - North
     - decode (``dec_*``)
     - 234
     - M5
     - slot order, west to east
     - inputs 45%, ``dec_ready`` 50%
   * - South
     - dispatch (``disp_*``)
     - 543
     - M5
     - slot order, west to east
     - outputs 45%
   * - East
     - reorder buffer (``rob_*``) and writeback (``wb_*``)
     - 74
     - M6
     - interface groups
     - inputs 55%, ``rob_commit_ready`` 50%
   * - West
     - AXI4-Lite (``axi_*``), ``test_mode``, ``scan_*``, clocks and resets
     - 128
     - M4, M6
     - interface groups
     - AXI 40% of the ``clk_axi`` period, scan 30% of its clock's period

Every input has a minimum delay of 0 and every output a minimum external
delay of 0, both counted from the mean clock arrival at the port registers.
The budgets in ps at each bin are in the Narva-PRN plan (section Port
budgets).

The block's supply pins are on M9, and M8 and M9 inside the block carry only
power. Signals use M1 to M7. No routing layer is left to the chip over the
block, so chip signals pass around it, and the chip's grid joins the block's
M9 straps from the bumps.

The thermal sensor's keep-out (see Outline) holds no cell and no wiring on M1
to M3, and the sensor sits over it.

Releases 1.2 and 1.4 changed no pin. ``axi_rdata[14]``, ``[15]``, ``[22]``
and ``[24]`` to ``[31]``, which release 1.1 tied to 0, switch since release
1.2, each behind a
port buffer of its own like every other output, because the stall counters
use all 32 data bits and ``CONFIG[31:28]`` holds the revision. Only
``axi_bresp[0]`` and ``axi_rresp[0]`` stay tied.

Registers
=========

Release 1.2 added two read-only registers and a revision field (interface
specification, Registers and Stall counters). Release 1.4 changes no
register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - ``0x000``
     - ``CONFIG``
     - [31:28] revision: 1 since release 1.2, 0 in release 1.1
   * - ``0x014``
     - ``STALL_FREE``
     - refused decode cycles for a short free list only, 32 bits, wraps
   * - ``0x018``
     - ``STALL_OTHER``
     - refused decode cycles for a flush, a recovery or the group limit

Software reads ``CONFIG[31:28]`` first: in release 1.1 a read of ``0x014`` or
``0x018`` is SLVERR with data 0. Both counters are 0 after a core reset and
keep counting through an AXI reset alone. A write to either is SLVERR.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Functional
     - Scan shift
   * - ``clk_core``
     - 1.2987 ns (770 MHz bins) or 1.25 ns (800 MHz bins)
     - 10 ns
   * - ``clk_axi``
     - twice the core period, from the core's clock divider
     - 10 ns

The two clocks are synchronous. The rising edges of ``clk_axi`` must meet
alternate rising edges of ``clk_core`` at the block's boundary, because the AXI
request and the readback data cross between them with ordinary timing at one
core period and no exception. The ``axi_*`` ports are timed to ``clk_axi`` at
the boundary, so the core must deliver and capture them on that clock. Setup
uncertainty is 39.0 ps on ``clk_core`` and 78.0 ps on ``clk_axi`` in every bin,
and hold uncertainty is 8 ps.

The block times the paths between the two domains inside it (the readback
address and data, the ``STATUS`` clear, and the slave's sample of the core
reset) with both clock edges at time 0 at the pins and only the common 8 ps
hold uncertainty. The offset allowed between the two clock pins, with the
``clk_axi`` edge later than the ``clk_core`` edge that it meets, or earlier,
comes from the worst setup and hold slack of those register-to-register paths
at SS, TT and FF in each bin's sign-off run (``make crossing-offset``, run
release-7):

.. list-table::
   :header-rows: 1

   * - Bin
     - ``clk_axi`` late by at most
     - ``clk_axi`` early by at most
     - Binding corner and paths
   * - Standard, 770 MHz
     - 104.5 ps
     - 11.5 ps
     - FF: late by the hold of ``readback_data`` into the slave's ``axi_rdata``, early by the hold of the slave's ``error_clear`` into ``clear_seen``
   * - Standard, 800 MHz
     - 104.5 ps
     - 11.5 ps
     - FF: late by the hold of ``readback_data`` into the slave's ``axi_rdata``, early by the hold of the slave's ``error_clear`` into ``clear_seen``
   * - Compact, 770 MHz
     - 96.2 ps
     - 14.8 ps
     - FF: late by the hold of ``readback_data`` into the slave's ``axi_rdata``, early by the hold of the slave's ``readback_address`` into ``readback_data``

The slacks already count the 8 ps hold uncertainty, so the offsets come on
top of it. The Liberty models keep only the paths from or to a port, so they
hold none of these paths, and the relationship is checked only by timing the block flat
with its netlist and SPEF.

Resets
======

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low. Each goes
through a two-flop synchronizer in its domain and is constrained to 1.2987 ns
from its pin to the first stage. Each must be held low for at least
four rising edges of its clock (Interface specification, section Resets).

A core reset alone clears the renamer and discards all groups in flight, so
dispatch and the reorder buffer must restart with it. The renamer enters and
leaves reset two core cycles after the synchronizer output rises and falls.
It still takes groups and commits in the first two of those cycles, and they
are lost with the rest. ``dec_ready`` and ``rob_commit_ready`` are masked by
the internal core reset after their flops, so they are low from its first
cycle, before the flops are cleared. The AXI readies fall at a ``clk_axi``
edge no later than the one at which the renamer enters reset, and rise at the
first ``clk_axi`` edge after it has left reset.

An AXI reset alone clears only the slave. With ``test_mode`` high the pins
drive the internal resets directly, for the tester, and every ready output
falls with the core reset pin.

Rules for the neighbours
========================

The block checks some protocol errors itself and reports them in ``STATUS``,
but the rules below must be kept for renaming to stay correct.

Decode
------

* A group that is refused is held stable until it is accepted. In the cycle
  after any cycle with ``rob_flush_valid`` high, decode may withdraw the group
  or present another one.
* A group accepted in the cycle of a valid flush is squashed with the younger
  groups. ``dec_ready`` is low in the cycle after any flush.
* A group carries at most one checkpoint request. Decode starts a new group at
  a second one.
* Reserved entry indexes (17 to 31) must not be used.

Dispatch
--------

* There is no ready. Dispatch takes each group in the cycle in which
  ``disp_valid`` is high.
* The flush is checked a cycle after it arrives. The groups on ``disp_*`` in
  the cycle of a valid flush and in the next cycle are both younger than the
  flush point, and dispatch and the reorder buffer must drop both.
* Ready bits include all writebacks up to two cycles before the group leaves.
  Dispatch must itself snoop the writeback buses in the cycle a group leaves
  and in the cycle before.

Reorder buffer and execution units
----------------------------------

* Commits are valid/ready transfers in group order. A group may be committed
  from the cycle after it leaves ``disp_*``. A commit of a group that has not
  left yet is dropped as a protocol error. The commit mask includes all
  operations of the group that still write a register, because a write left
  out is not freed.
* A flush names a group from the cycle after it leaves ``disp_*`` until it
  commits or a flush squashes it. A restore is sent only for the operation
  that asked for the checkpoint, with keep = 1. A flush that names a group
  squashed by an earlier flush is dropped as a protocol error, also during
  recovery.
* No writeback is sent for an operation after the cycle in which the flush that
  squashed it arrives. The busy table cannot tell such a writeback from one for
  the tag's next owner.
* ``rob_commit_ready`` is low during a walk and a core reset, and for one
  cycle after a flush that arrives during recovery or right behind another
  flush. The reorder buffer must hold its commit until it returns.

Port timing
===========

The port budgets are the shares of the period in the locked limits, and the
Narva-PRN plan gives them in ps at each bin (section Port budgets). Inputs are
assumed to be driven by BUFx4_ASAP7_75t_L, and outputs to see 4 fF. All
outputs are driven from flops. ``dec_ready`` and ``rob_commit_ready`` pass
one gate with the internal core reset after it, and the AXI readies are ANDs
of ``clk_axi`` flops only. The core must keep its side of each path within
the rest of the period.

Power and IR drop
=================

Sign-off feeds each rail only at the bump sites of the core's grid. They are
modelled as one bump per rail on a 50 um pitch, with VDD and VSS staggered, at
(25 + 50i, 25 + 50j) um for VDD and (50i, 50j) um for VSS from the block's
core origin. Each bump is a 16 um pad that lands on every M9 strap of its net
beneath it. The 3% limit is this block's own drop from those points. The drop
of the core's grid from the bumps to these points comes on top, because the
levels' drops add, and the core must budget it within its share.

The block's drop depends on where the bumps fall. If the core's bumps do not
land at the modelled points, the block's drop must be checked again with the
real ones, because a poor phase can raise it by about half (Narva-PRN plan,
section Power and IR drop).

Each 64x28 SRAM counts at 1.5 mW and each 64x64 at 3 mW, 34.5 mW together.
The history columns against the east edge draw two thirds of that. Sign-off
adds these figures to the SRAM views' own Liberty power, so it counts the
SRAMs at 84 mW in the sustained workload. The core's grid should be sized for
that until the SRAMs' real power is known.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run release-7)
     - 770 MHz base
     - 800 MHz revision
   * - Power, sustained workload at TT
     - 104.1 mW
     - 106.7 mW
   * - Current per rail (VDD in, VSS out)
     - 148.7 mA
     - 152.4 mA
   * - Largest VDD bump, at (126.6, 27.2) um
     - 37.1 mA
     - 38.0 mA
   * - Largest VSS bump, at (152.5, 52.2) um
     - 35.3 mA
     - 36.1 mA
   * - Static IR drop, VDD / VSS
     - 2.31% / 2.09%
     - 2.36% / 2.14%

The bump positions in the table are the centres of their feed points, from
the die origin. The hand-off folder of each bin lists the current at every
feed point (``narva_prn_bump_current.csv``).

Scan
====

There are eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, each
with a port buffer at both ends. Chains 0 to 6 are clocked by ``clk_core`` and
chain 7 by ``clk_axi``, and no chain mixes domains. The scan flop has only QN,
so a chain inverts when it holds an odd number of flops. Once the clock tree
is built, each chain visits its flops one leaf buffer at a time, so the order
of the flops is given by the final netlist, not by the RTL.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 3
     - ``clk_core``
     - 833
     - inverted
   * - 1, 2, 4, 5, 6
     - ``clk_core``
     - 834
     - same polarity
   * - 7
     - ``clk_axi``
     - 68
     - same polarity

The lengths are those of every bin of release 1.4 (run release-7). The chains
are stitched by placement, so the order of the flops differs between the
outlines and from earlier releases: test programs must come from each bin's
own final netlist.

``scan_en`` and ``test_mode`` are static in functional operation and both high
in shift. Both clocks run at 100 MHz from the tester in shift, and both resets
must be held high (inactive) while the chains shift. The shift constraints
assume it, and no reset edge is timed in that mode. ``make scan-sim`` traces
the chains of a database and shifts a pattern through each.

Views handed over
=================

Three bins are handed over as routed databases: the 770 MHz base of the
standard outline and its 800 MHz revision, which keeps the base's cells and
wires in place and differs from it only in cell thresholds, and the 770 MHz
base of the compact outline (section Compact outline). There is no 850 MHz
bin in release 1.4. ``make handoff`` builds them from the final layouts and
each bin's sign-off run into ``build/handoff/base``, ``build/handoff/eco800``
and ``build/handoff/compact``. Each folder holds:

* the GDS, netlist and SPEF of the final layout, and the abstract LEF with
  the pins above and the supply pins on M9,
* an SDC for each mode (``narva_prn_func.sdc``, ``narva_prn_shift.sdc``), the
  committed constraints read on the final layout with the clock tree built,
  so that every port budget names the register nearest its clock's mean
  arrival at both corners; the header gives those arrivals,
* late and early Liberty models for each mode and corner,
* the power report by component and rail, and the current at each bump feed
  point, from sign-off's power and IR-drop run,
* a MANIFEST that names the source, the release, the outline and the
  checksum of every file.

The models are written without the port driving cells, so the top counts its
own drivers once. The block's 5% OCV is already in the arcs: read the late
model with ``read_liberty -max`` and the early one with ``-min``, and derate
the block's instance by 1.0. The models carry no power, because
``write_timing_model`` writes timing arcs only. ``make check-handoff`` times
the block through each model with the SDC's budgets and compares the port
slacks with sign-off's, within 15 ps, and compares the abstract LEF's outline
and every pin's layer, rectangles and label with the GDS (run lef-gds-1). The
largest timing differences are on ports with long port nets, which a model
lumps into one pin capacitance.

The check arcs of a model are single values, written with every port driven
ideally. A top adds its own driver's delay into the port's lumped pin
capacitance and nothing more. Inside the block the same driver also slows the
first cell behind a data input through its slew, and on a clock port it drives
the port wire's resistance rather than a lumped load. With ideal ports the
models agree with the block's own timing within 0.01 ps at every input in
shift mode (run handoff-3), so the differences come from the drivers at the
boundary. With the BUFx4_ASAP7_75t_L drivers of the port timing above, the
fast early models read up to 3.2 ps less hold slack than sign-off at
``scan_in[6:0]`` (run release-7, standard bins: -0.3 ps against +2.9 ps). In
run handoff-3, 1.5 ps of such a difference was the slew that the hold buffer
behind the port does not see, and 1.8 ps the clock driver's delay into the
lumped 15.7 fF of ``clk_core``, which is more than it adds through the port
wire in the block. Over every compared port and check, the models of run
release-7 lie within 8.7 ps of sign-off in the standard bins and within
11.4 ps in the compact ones (``axi_arready`` setup at the slow corner is the
largest in the standard bins). A top path at a block input with less than 8 ps
of slack through a model should be timed flat with the block's netlist and
SPEF before it is repaired or accepted.

The SRAM views are typical-only and carry a 10% derate. Timing and power
figures that rest on them are estimates, and the run records mark it so.

Compact outline
===============

Two more bins carry the same netlist and pins in a smaller outline, for cores
with less room: ``narva_prn-compact`` at 770 MHz, and ``narva_prn-compact800``
at 800 MHz, made from it by a timing round. In run release-7 the 770 MHz bin
signed off and the 800 MHz bin missed setup by 5.1 ps at SS on the
``rob_flush_group`` inputs (section What is open), so only the 770 MHz bin is
handed over. Its ports, registers, clocks, resets, budgets and views are those
of the sections above. What differs is below; the figures are read from the
final layout of run release-7.

.. list-table::
   :header-rows: 1

   * - Shape
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die (LEF SIZE, GDS boundary)
     - 0, 0
     - 135.864, 130.680
     - 135.864 x 130.680
   * - Core (rows)
     - 2.160, 2.160
     - 133.704, 128.520
     - 131.544 x 126.360
   * - Sensor keep-out
     - 75.086, 71.976
     - 87.086, 83.976
     - 12.000 x 12.000

The keep-out is centred at (81.086, 77.976) um, 60% of the core's width and
height from its corner. The pins keep their edges, layers and order. The 234
decode pins lie between x = 19.0 and 104.9 um on the north edge and the 543
dispatch pins between 18.8 and 105.0 um on the south edge, both on M5. The
reorder-buffer and writeback pins on the east edge and the AXI, test, clock and
reset pins on the west edge are where they are in the standard outline (same
y), since the height is unchanged.

The bump model is the same lattice from the core origin: 9 VDD bumps at
x and y of 25, 75 and 125 um, and 9 VSS bumps at x and y of 0, 50 and
100 um. The M8 and M9 mesh carries two VSS straps for each VDD
strap here, so a bump lands on one VDD strap or two VSS straps beneath it. The
feed points (45 on VDD, 72 on VSS) are in ``signoff/outline_compact.toml``,
written by ``scripts/power_sources.py`` from the core box.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run release-7)
     - compact, 770 MHz
   * - Power, sustained workload at TT
     - 104.1 mW
   * - Current per rail (VDD in, VSS out)
     - 148.8 mA
   * - Largest VDD bump, at (125.1, 77.2) um
     - 29.9 mA
   * - Largest VSS bump, at (101.1, 102.2) um
     - 35.5 mA
   * - Static IR drop, VDD / VSS
     - 2.45% / 1.88% (17.1 / 13.2 mV)

The VDD bump at (125.1, 77.2) um lies over the history columns, and the VSS
bump at (101.1, 102.2) um just west of them. The hand-off folder
``build/handoff/compact`` holds the same views as the standard bins' and the
current at every feed point.

Chains 0 to 6 hold 833 or 834 flops and chain 7 holds 68, as in the standard
outline, but the order of the flops differs, so test programs must come from
the compact bin's own final netlist.

What is open
============

* Release 1.4 hands over three bins. The 850 MHz revision of the standard
  outline does not close on its layout (-33.5 ps at SS after its round, run
  release-7), and the compact 800 MHz revision missed setup at sign-off by
  5.1 ps at SS on two paths from ``rob_flush_group`` into
  ``core.recovery.flush_checkpoint``, a path that the flow's own timing read
  12 ps better. The bins of release 1.2 and 1.3 at those frequencies lack the
  RTL change of release 1.4 and are not handed over either.
* The compact 770 MHz bin meets setup at SS with +0.05 ps on the same input
  path, and every bin has between 1.1 and 1.3 ps of hold at FF: at or above
  zero with little margin, and a top that adds its own skew at these inputs
  must time them flat.
* The SRAM views are typical-only, and the power and IR-drop figures count
  the SRAMs at 2.4 times the specification's figures. Every bin must be
  checked again once the SRAMs' real views are in.
* The block's drop was solved with the modelled bump sites only. Real bump
  sites that fall elsewhere need a new solve.
* The Liberty models lump each port net into one pin capacitance, keep the
  clock-tree and reset arcs nominal, and have single-valued check arcs. They
  agree with sign-off within 15 ps at every compared port (section Views
  handed over), and they hold no path between the two clock domains inside
  the block (section Clocks).

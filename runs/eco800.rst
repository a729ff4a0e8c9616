eco800: the timing ECO rounds to 800 MHz
========================================

The 800 MHz revision is made from the final 770 MHz layout by timing ECO rounds at a 1.25 ns core period, each a
script on the frozen database (eco/timing_round.tcl, eco/apply_swaps.tcl, Makefile section 800 MHZ REVISION). Every
round so far has been one round of Vt swaps, which changes no cell's place and no wire.

.. list-table::
   :header-rows: 1

   * - Round
     - Start
     - Mode, period
     - Setup WNS / TNS before (ps)
     - Setup WNS after (ps)
     - Cells changed
     - Cells moved (bound)
     - SLVT share
     - Equivalence
     - Sign-off
   * - eco800-1
     - closure-1 base (old grid), commit 3b9bd12
     - func, 1.25 ns
     - -21.2 / -134.4
     - +10.5 (round), +13.3 (sign-off)
     - 57 Vt swaps
     - 0 (1,908)
     - 0.5%, inferred from the base
     - proved equal to the synthesized netlist
     - every check but IR drop (VDD 3.77%)
   * - eco800-2
     - release-1 base (grid-2), commit 93f9186
     - func, 1.25 ns
     - -31.8 / -144.4
     - +10.9 (round), +11.6 (sign-off)
     - 16 Vt swaps
     - 0 (1,851)
     - 0.5% (283 of 61,730), ``make check-final``
     - proved equal to the synthesized netlist
     - SIGNOFF PASS

No round resized a cell in place, added a buffer or resized a clock buffer. The rounds' slack is on the flow's own
extraction. Sign-off's figures are on its own extraction, with 5% OCV.

eco800-2 by mode and corner
---------------------------

From ``make eco800-record`` on the release-1 build. Before is the base layout timed at 1.25 ns, after is the
revision::

    SLACK before func slow period 1250.0: setup WNS -31.8 TNS -144.4, hold WNS 22.3 TNS 0.0 (ps)
    SLACK before func fast period 1250.0: setup WNS 218.8 TNS 0.0, hold WNS 2.3 TNS 0.0 (ps)
    SLACK before shift slow period 10000.0: setup WNS 6062.9 TNS 0.0, hold WNS 31.4 TNS 0.0 (ps)
    SLACK before shift fast period 10000.0: setup WNS 6364.8 TNS 0.0, hold WNS 5.6 TNS 0.0 (ps)
    SLACK after func slow period 1250.0: setup WNS 10.9 TNS 0.0, hold WNS 22.3 TNS 0.0 (ps)
    SLACK after func fast period 1250.0: setup WNS 219.6 TNS 0.0, hold WNS 2.3 TNS 0.0 (ps)
    SLACK after shift slow period 10000.0: setup WNS 6080.1 TNS 0.0, hold WNS 31.4 TNS 0.0 (ps)
    SLACK after shift fast period 10000.0: setup WNS 6372.4 TNS 0.0, hold WNS 5.6 TNS 0.0 (ps)
    ECO cells: 16 Vt swaps, no cell added, moved or resized

Sign-off's frozen check of the revision against the base::

    pass ports : 0 changes
    pass logic : 0 changes
    pass clock_tree : 0 changes
    cells_added 0, cells_removed 0, cells_resized 16, cells_moved 0, nets_rerouted 0

Sign-off's worst setup path of the revision runs from ``core.prepare.prepare_valid`` to
``core.flag_free_list.window[12]`` (+11.6 ps at SS), and its worst hold path from
``core.rename.rename_snapshot_flag_head[0]`` into checkpoint bank 6's write data (+2.3 ps at FF), the same hold path
as the base.

eco800-1 was recorded with the round's overall figures only, before the by-corner record existed. Its after
state by corner, from ``eco/corners.tcl`` on that layout: func slow setup +10.5, func fast hold +4.9, shift fast
hold -1.0 ps (the flow's view, which reads the stock clock-gate models; sign-off's shift hold passed).

The resize and buffer path
--------------------------

The requirements allow resizing and buffering too. The 800 MHz target needs neither, so no round forces them. The
one early trial of that path stopped in detailed routing with DRT-1231. Run eco-resize-1 found the causes (a kept
wire cut on a pin at a routing window's edge, a retry that reused the router's state, and the clock nets' spacing
rule, which the router does not read back at their pins) and changed the round. On the closure-1 layout at 1.25 ns
the changed round routed clean with 59 resized cells and 19 Vt swaps (setup +18.2 ps, hold +4.85 ps on its own
extraction), but the resizer inserted no buffer, and the result was not signed off. The path stays behind
``ECO_SEQUENCE``, which the Makefile does not set. The release-1 build ran the round script of commit 93f9186; the
changed script's Vt-swap path gave the same 57 swaps as eco800-1 on the closure-1 layout, and was not run on the
release-1 layout.

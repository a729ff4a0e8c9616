eco850: the timing ECO rounds to 850 MHz
========================================

The 850 MHz revision is made from the final 770 MHz layout by timing ECO rounds at a 1.176 ns core period, with the
same scripts as the 800 MHz revision (eco/timing_round.tcl, eco/apply_swaps.tcl, Makefile section 850 MHZ REVISION)
and its own sign-off configuration (signoff/narva_prn.eco850.toml). One round of Vt swaps closed it, so no cell
moved and no wire changed.

.. list-table::
   :header-rows: 1

   * - Round
     - Start
     - Mode, period
     - Setup WNS / TNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS after (ps)
     - Cells changed
     - Cells moved (bound)
     - SLVT share (cap)
     - Equivalence
     - Sign-off
   * - eco850-1
     - release-1 base (grid-2), commit 93f9186
     - func, 1.176 ns
     - -105.8 / -8,191.8
     - +10.0 (round), +15.3 (sign-off)
     - +2.3 (round, FF), +2.25 (sign-off, FF)
     - 104 Vt swaps, 0 resized, 0 buffers
     - 0 (1,851)
     - 0.6%, 371 of 61,730 (28%), ``make check-final``
     - proved equal to the synthesized netlist (5,818 registers, 586 outputs, 1,411 macro inputs)
     - SIGNOFF PASS in run release-2

The round's slack is on the flow's own extraction, and sign-off's on its own extraction with 5% OCV. The round was
first run on a development build (a copy of the release-1 base), where sign-off passed every check but ``record``,
which wants a row from a release run. Run release-2 then built the same round from an empty build folder and gave
the same 104 swaps, the same figures and SIGNOFF PASS, recorded in runs/signoff.csv.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Means
     - Result
   * - eco850-1 (released)
     - Vt swaps only, 10 ps margin
     - +15.3 ps setup in sign-off, SIGNOFF PASS but for the release row
   * - eco850-resize (trial)
     - sizing first, then buffering, then Vt swaps
     - routed clean, +11.9 ps setup, but 16 scan-enable pins over the 320 ps slew limit
   * - eco850-resize, second trial
     - as above, with the slow net's wires kept
     - detailed routing did not converge (202 violations), round failed
   * - routing gate
     - sizing alone at 1.1 ns, to see the gate stop a round
     - -0.7 ps after repair, ``ECO STOP`` before legalization, as intended

Failing endpoints at the start
------------------------------

``make eco850-classes`` timed the final 770 MHz layout at 1.176 ns on its own extraction (eco/endpoints.tcl, with
``scan_en`` held at 0 as in sign-off's functional mode) and put every setup endpoint at the slow corner into a class
by its start and end (scripts/endpoint_classes.py)::

    ENDPOINTS period 1176.0 ps: setup WNS -105.8 TNS -8191.8, hold WNS 2.3 (ps)
    endpoint_classes: 13353 endpoints at 1176.0 ps, 309 failing setup

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - TNS (ps)
     - Worst path
   * - prepare stage (cycle 1)
     - 1,236
     - 155
     - -105.8
     - -5,572.5
     - ``input_dst_index[5]`` to ``prepare_map_select[66]``, 20 stages
   * - map and pop-window update (rename loop)
     - 526
     - 72
     - -62.4
     - -1,408.8
     - ``prepare_valid`` to ``flag_free_list.window[12]``, 16 stages
   * - decode inputs
     - 243
     - 1
     - -46.1
     - -46.1
     - ``dec_dst_index[11]`` to ``admission.ready_next``, 16 stages
   * - reorder buffer and writeback inputs
     - 470
     - 81
     - -37.0
     - -1,164.1
     - ``rob_commit_valid`` to ``checkpoints.checkpoint_valid[50]``, 9 stages
   * - SRAM pins
     - 1,602
     - 0
     - +101.3
     - 0
     - ``history.slot[6]`` read data to ``recovery.walk_tag[92]``, 14 stages
   * - last slot's merge source
     - 34
     - 0
     - +159.7
     - 0
     - ``recovery.restore_load`` to ``dispatch.disp_old_tag[62]``, 11 stages
   * - dispatch outputs
     - 543
     - 0
     - +310.4
     - 0
     - ``dispatch.disp_group[3]`` to ``disp_group[3]``, 3 stages
   * - AXI crossing
     - 29
     - 0
     - +484.0
     - 0
     - ``axi_slave.readback_address[1]`` to ``readback.readback_data[2]``, 10 stages
   * - other register to register
     - 8,594
     - 0
     - +79.8
     - 0
     - ``prepare_valid`` to ``pred_free_list.head_row[4]``, 18 stages
   * - other inputs and outputs
     - 76
     - 0
     - +207.7
     - 0
     - ``core_reset_delay.delayed_twice`` to ``dec_ready``

Every failing endpoint is a core-clock path through logic, which the ECO means can move:

* The prepare stage's last-writer selects and pop offsets are deep logic (20 stages) with no SRAM and no port in
  them.
* The pop windows fail from ``prepare_valid``, which fans out to every window register of both free lists, so the
  loop registers themselves are not the limit. The map registers do not fail.
* The decode and reorder buffer input classes have 529 ps and 647 ps of budget outside the block, which leaves
  608 ps and 490 ps inside after the 39 ps of uncertainty. The worst paths are 16 and 9 stages long with two port
  hold buffers each, so the internal share is short but not below what faster cells give.
* No class is bound by an SRAM's access time or a port budget that the means cannot meet. The SRAM paths keep
  101 ps and the dispatch outputs 310 ps.

Hold buffers on failing paths
-----------------------------

The same session timed the worst setup path through every hold buffer, listed by class with
``scripts/hold_classes.tcl``::

    HOLD BUFFERS flop output to logic: 670, 0 on a failing setup path, worst setup slack 227.8 ps through hold11226
    HOLD BUFFERS port input: 756, 83 on a failing setup path, worst setup slack -46.1 ps through hold11820
    HOLD BUFFERS SRAM input: 213, 0 on a failing setup path, worst setup slack 277.4 ps through hold10876
    HOLD BUFFERS scan SI: 288, 0 on a failing setup path, worst setup slack 595.9 ps through hold10099

None of the 670 buffers on flop outputs ahead of logic lies on a path that fails at 1.176 ns, so no skew or hold
margin there needed a fix. The 83 port-input buffers that do are the hold budget of the decode and reorder buffer
inputs (minimum input delay 0 at the mean clock arrival). They stay, and the round sped up the logic behind them.

Round eco850-1 by mode and corner
---------------------------------

From ``make eco850-record``. Before is the base layout timed at 1.176 ns, after is the revision::

    SLACK before func slow period 1176.0: setup WNS -105.8 TNS -8191.8, hold WNS 22.3 TNS 0.0 (ps)
    SLACK before func fast period 1176.0: setup WNS 185.5 TNS 0.0, hold WNS 2.3 TNS 0.0 (ps)
    SLACK before shift slow period 10000.0: setup WNS 6062.9 TNS 0.0, hold WNS 31.4 TNS 0.0 (ps)
    SLACK before shift fast period 10000.0: setup WNS 6364.8 TNS 0.0, hold WNS 5.6 TNS 0.0 (ps)
    SLACK after func slow period 1176.0: setup WNS 10.0 TNS 0.0, hold WNS 22.3 TNS 0.0 (ps)
    SLACK after func fast period 1176.0: setup WNS 197.6 TNS 0.0, hold WNS 2.3 TNS 0.0 (ps)
    SLACK after shift slow period 10000.0: setup WNS 6123.9 TNS 0.0, hold WNS 31.4 TNS 0.0 (ps)
    SLACK after shift fast period 10000.0: setup WNS 6385.7 TNS 0.0, hold WNS 5.5 TNS 0.0 (ps)
    ECO cells: 104 Vt swaps, no cell added, moved or resized

The round ran ``repair_timing -setup`` with Vt swaps as its only move and a 10 ps margin. The resizer's own log
shows the classes falling in turn, the pop windows and the decode input first and the busy table last::

       0* | ... | -105.769 | ... | core.prepare.prepare_map_select\[66\]$_DFF_P_/D
      10* | ... |  -44.114 | ... | core.flag_free_list.window\[12\]$_SDFF_PP0_/D
      20* | ... |  -28.893 | ... | core.admission.ready_next$_SDFF_PP0_/D
      50* | ... |   -5.804 | ... | core.pred_busy_table.busy\[147\]$_SDFF_PP0_/D
    final | ... |   10.014 | ... | core.pred_busy_table.busy\[154\]$_SDFF_PP0_/D

Hold did not go below its start at any corner, so the round's hold repair, which runs only on a negative hold
slack, added nothing. The fast-corner hold margin into checkpoint bank 6's write data stays +2.25 ps in sign-off.

Worst paths of the final round (sign-off)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup, func, SS
     - +15.3
     - ``core.prepare.input_dst_index[5]`` to ``core.prepare.prepare_checkpoint_position[2]``
   * - setup, func, TT and FF
     - +139.8, +200.7
     - ``rob_flush_group[1]`` to ``core.recovery.flush_checkpoint``
   * - hold, func and shift, FF
     - +2.25
     - ``core.rename.rename_snapshot_flag_head[0]`` to ``core.checkpoints.bank[6]`` ``wd_in[8]``
   * - hold, func and shift, SS
     - +13.7
     - ``scan_in[5]`` to ``core.rename.rename_snapshot_map[33]`` (SI)

Other sign-off figures of eco850-1: static IR drop VDD 2.45% and VSS 2.22% (limit 3%), power 111.0 mW on the
workload at 1.176 ns (leakage 2.00 mW at TT), data slew 308.1 ps at SS (limit 320), clock-pin slew 39.5 ps,
port-register skew 28.0 ps, frozen checks 0 changes.

Not done
--------

* The round did not resize a cell or add a buffer, so the resize and buffer path of eco/timing_round.tcl was not
  needed at 850 MHz. Its trial on the same start (run eco850-resize) routed clean with 59 cells resized and 22
  moved, but missed the data slew limit on a rerouted scan-enable net, so it is not the released round.
* The setup margin at SS is 15.3 ps, and the fast-corner hold margin is unchanged at 2.25 ps.

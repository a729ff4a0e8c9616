release-1: both bins from a clean checkout, signed off
======================================================

The release run cloned the repository at commit 93f9186 into an empty folder with an empty build folder, ran
``make grt`` and then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. That builds the 770 MHz base to GDS
(closure round included), the 800 MHz revision from it (round eco800-2), runs the own scripts on both final layouts
and ``signoff`` on both variants. Synthesis to global route took 35 minutes, detailed routing 70 minutes (8 threads,
24 GB, 0 violations), the rest of the build 30 minutes and the checks 50 minutes.

Both verdicts were SIGNOFF PASS and every own script passed, but the make target itself reported a failure::

    SIGNOFF PASS narva_prn-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narva_prn-eco800: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make signoff: FAIL: signoff:base signoff:eco800

Its gate compared the whole verdict line with "SIGNOFF PASS", and the line goes on with the run's name and counts.
Commit 25369eb matches the first two words, and was seen to reject an open, a run-together and an empty verdict
line. The checkout was then brought to 25369eb, whose changes to 93f9186 touch no file that a stage reads (make
rebuilt nothing), and ``make signoff`` was run again on the same build. It gave the same verdicts and figures, and passed::

    SIGNOFF PASS narva_prn-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narva_prn-eco800: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make signoff: PASS

runs/signoff.csv holds the figures recorded by that second run.

``lock`` is not applicable in the release folder, which has no locked copy beside it; the same configuration passes
``signoff run --only lock`` in the working checkout. The eco800 variant's move bound was recomputed from this base,
3% of its 61,730 standard cells (commit 59249a2).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - 770 MHz base
     - 800 MHz revision
   * - four-state simulation
     - PASS
     - (same RTL)
   * - floorplan check (placed database)
     - 13 passed, chains 822 823 823 822 823 823 823 57
     - (same placement)
   * - scan shift simulation, final netlist
     - PASS, every chain, 91 s
     - PASS, every chain, 90 s
   * - final-layout check
     - PASS, keep-out clear, SLVT 267 of 61,730 (0.4%)
     - PASS, keep-out clear, SLVT 283 of 61,730 (0.5%)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - closure-1
     - release-1 base
     - eco800-1
     - release-1 revision
   * - Setup slack, SS (ps)
     - +18.3
     - +16.9
     - +13.3
     - +11.6
   * - Hold slack, worst mode and corner (ps)
     - +4.9
     - +2.3
     - +4.9
     - +2.3
   * - Static IR drop, VDD / VSS
     - 3.69% / 1.61%
     - 2.31% / 2.10%
     - 3.77% / 1.65%
     - 2.36% / 2.14%
   * - Power, workload at TT (mW)
     - 104.2
     - 104.0
     - 106.8
     - 106.6
   * - Worst data slew, SS (ps, limit 320)
     - 310.8 (first-pass)
     - 308.1
     - n/a
     - 308.1
   * - Clock-pin slew, TT (ps, limit 60)
     - 39.8 (first-pass)
     - 39.5
     - n/a
     - 39.5
   * - Port-register skew, clk_core, SS (ps)
     - 58.4 (first-pass)
     - 28.0 (limit 64.9)
     - n/a
     - 28.0 (limit 62.5)
   * - Standard cells
     - 63,606
     - 61,730
     - 63,606
     - 61,730
   * - Hold buffers (``scripts/hold_classes.tcl``)
     - 3,776
     - 1,999
     - 3,776
     - 1,999
   * - Verdict
     - FAIL (ir open)
     - PASS
     - FAIL (ir open)
     - PASS

The worst data slew, 308.1 ps at SS against 320 ps, is at the scan enable pin of ``core.prepare.input_checkpoint[7]``,
so the margin is 11.9 ps. The clock-pin slew is at ``core.rename.rename_checkpoint_slot[0]``, and the worst port
register of clk_core sits 28.0 ps before the mean arrival (``core.dispatch.disp_flag_src_tag[15]``).

Hold buffers by class on the final base, against the closure-1 final layout::

    class                  closure-1  release-1
    port input                   675        756
    SRAM input                   461        213
    scan SI                     1535        288
    flop D                        42         43
    flop output to logic         978        670
    other                         85         29
    total                       3776       1999

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Bin
     - Worst setup (SS)
     - Worst hold (FF)
   * - 770 MHz base
     - +16.9 ps, ``core.prepare.input_dst_index[5]`` to ``core.prepare.prepare_map_select[66]``
     - +2.3 ps, ``core.rename.rename_snapshot_flag_head[0]`` to checkpoint bank 6 ``wd_in[8]``
   * - 800 MHz revision
     - +11.6 ps, ``core.prepare.prepare_valid`` to ``core.flag_free_list.window[12]``
     - +2.3 ps, the same path

The worst hold path ends at an SRAM input, whose fast-corner hold the flow repairs to 10 ps on its own extraction;
sign-off reads 2.3 ps. It passes, with less margin than closure-1's 4.9 ps.

IR drop
-------

The voltage maps agree with run closure-2: the VDD drop over 1.5% lies only between x = 148.9 and 167.7 um, on the
history columns, fed east on M8 from the last VDD bump column, and the VSS worst point is checkpoint bank 1. The
drop at the specification's own SRAM powers was not solved; the power at those figures would be about 54 mW
against sign-off's 104.0 mW (an estimate, from sign-off's 49.9 mW for the SRAM views' own Liberty power).

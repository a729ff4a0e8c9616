===================================================================
eco-resize-1: resize round on the routed 770 MHz layout at 1.25 ns
===================================================================

The 800 MHz revision is closed by a round of Vt swaps (eco800-1 in closure-1), which keeps every cell and wire in
place. The other path of eco/timing_round.tcl resizes and buffers, so it has to legalize and route again, and its
one earlier trial never finished routing. This record gives the cause and the changed round, run on a copy of the
final 770 MHz database (``6_final.odb`` of run closure-1) at 1250 ps in the eco800 variant:

.. code-block:: text

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/narva_prn DONT_USE_CELLS=... \
      NUM_CORES=8 FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250 ECO_SETUP_MARGIN=20 ECO_FILL=1 ECO_MODE=func \
      ECO_SEQUENCE=sizeup,buffer,vt_swap ODB_FILE=.../base/6_final.odb SPEF_FILE=.../eco800/round_0.spef \
      ECO_OUTPUT=.../eco800/resize_3.odb run RUN_SCRIPT=eco/timing_round.tcl

``round_0.spef`` came from eco/extract.tcl as in ``make eco800``. The result was extracted and timed again with
eco/extract.tcl and eco/report.tcl.

The earlier trial
=================

The trial was a hold round under the shift constraints (17 hold buffers, 75 nets rerouted on them and on the cells
within 0.5 um in their row). Its detailed routing stopped in the first iteration::

    Completing 70% with 331 violations.
    elapsed time = 00:07:17, memory = 24610.75 (MB).
    [ERROR DRT-1231] Pin core.flag_free_list.bank\[3\].rows\[47\]$_SDFFE_PP1P_/SE does not have access point
    ECO attempt 1: core.flag_free_list.bank\[3\].rows\[47\]$_SDFFE_PP1P_/SE has no access point, net net10005 is routed again

The second attempt then stood still::

    [INFO DRT-0199]   Number of violations = 953.
    Metal Spacing      138    231      0     41      0      2      0      0
    [INFO DRT-0199]   Number of violations = 560.
    [INFO DRT-0199]   Number of violations = 552.
    [INFO DRT-0199]   Number of violations = 551.
    [INFO DRT-0199]   Number of violations = 551.

We found three causes, from the logs, the databases and the router's sources.

* The failing pin is on a net that the round did not touch. SE of SDFHx1 has a shape on M2, and net10005 reaches it
  through a piece of M2 that the first routing cut at the edge of a routing window::

      NEW M2 ( 131661 43695 0 ) ( 131670 * 0 )

  x = 131.670 um is gcell line 231, the edge of a first-iteration window. In its first iterations the router of an
  ECO takes a kept net's wires as fixed, and a truncated end on a pin makes that pin a terminal of the window. The
  pin's access point lies at x = 130.689 um, in the window to the west, so the window to the east has none and the
  router stops. The final 770 MHz database holds 16 nets with such a cut on one of their own pins.
* The second attempt ran in the same session and reused the router's state from the failed one. Its log has no
  ``Reading design`` step, and its first iteration starts ``with 331 violations``, the count at which the first
  attempt stopped.
* The violations that stayed belong to the clock nets. Clock tree synthesis gives them a non-default rule (double
  spacing, the same width), which the first routing tapered to the default rule at each pin. The router does not
  read the taper back, so every kept clock net broke its own spacing to the rails at its pins. On the resize round
  below, the first iteration's report has 293 spacing markers on M1 and M2, and 218 of them involve a kept clock
  net, 182 against VDD or VSS. The old trial's report was not kept, but its 138 unchanging M1 markers, on a layer
  that carries no routing, fit the same cause.

Changes to the round
====================

* Detailed routing runs in a process of its own (eco/route_round.tcl) on the globally routed database, which the
  round writes as ``round_N_grt.odb``. A DRT-1231 on a kept net puts that net into ``round_N.reroute`` and the next
  attempt starts again from the database, at most four times.
* Every kept net with a truncated wire end on a gcell line inside one of its own pins is routed again.
* Every signal net on a run of abutting cells that holds a changed, moved, added or removed cell loses its wires,
  before and after the change, in place of the 0.5 um reach. Clock nets keep their wires.
* Kept nets are routed under the default rule, and their own rule is set again before the checks.
* The round fails unless the router reports 0 violations and ``design_is_routed`` holds (it gives 1 on the final
  770 MHz database and 0 on a globally routed round).

The path is taken only when ``ECO_SEQUENCE`` names moves other than ``vt_swap``. The Makefile does not set it, and
the Vt-swap round on the same start gave the same 57 swaps as eco800-1 with the changed script.

Trials
======

Every detailed route ran at 8 threads inside the routing window.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Trial
     - Round
     - Router
   * - 1
     - runs and cut pins rerouted (394 nets, clock nets of the runs too), own process
     - no DRT-1231; 2546, 475, 342, 225, 222 violations, 83 on M1 and 134 on M2 still spacing; stopped in
       iteration 5 after 35 minutes
   * - diagnosis
     - trial 1's database, ``-droute_end_iter 0``
     - the report above: 218 of 293 M1 and M2 spacing markers on kept clock nets
   * - 2
     - trial 1's database, kept nets under the default rule
     - 2319, 256, 124, 7, 0; setup +18.9 ps, hold +4.85 ps
   * - 3
     - the whole round as committed, clock nets of the runs kept (387 nets)
     - 2221, 251, 111, 3, 1, 1, 0

Trial 3 from its log::

    ECO before: setup WNS -21.2 ps TNS -134.4 ps, hold WNS 4.9 ps TNS 0.0 ps
    [INFO RSZ-0051] Resized 97 instances: 71 up, 0 up match, 0 down, 26 VT
    ECO cells: 19 Vt swaps, 59 resized, 0 buffers added, 0 removed, 24 moved, 0.04% of 66597 moved or added
    ECO nets rerouted: 387 (371 on 172 cells in the runs of 78 changed cells, 16 cut on a pin)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:00:36, elapsed time = 00:18:00, memory = 19814.66 (MB), peak = 22106.03 (MB)
    ECO route: 0 violations, every net routed: 1
    ECO after, mode func: setup WNS 18.2 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure at 1.25 ns
     - Vt-swap round (eco800-1)
     - Resize round (trial 3)
   * - Setup WNS, own extraction (ps)
     - +10.5
     - +18.2
   * - Hold WNS, own extraction (ps)
     - +4.88
     - +4.85
   * - TNS, setup and hold
     - 0
     - 0
   * - Cells changed
     - 57 Vt swaps
     - 19 Vt swaps, 59 resized, 0 buffers added
   * - Cells moved or added
     - 0
     - 24 of 66,597 (0.04%, limit 3%); 78 changed in all (0.12%)
   * - SLVT share of logic cells
     - 0.53% (280 and 57 swaps of 63,606, not measured)
     - 0.46% (295 of 63,606)
   * - Nets rerouted
     - 0
     - 387
   * - Router violations, unrouted nets
     - n/a
     - 0, 0
   * - Detailed route
     - n/a
     - 18:00 min, 22.1 GB peak (router's count), 22.6 GB process; the round 22:46 min

The buffer move added nothing: the resizer printed ``RSZ-0075 makeBufferedNet failed`` for 7 drivers, so the
added cells are 0 and only sizing and Vt moves closed setup.

Hold is 0.03 ps worse than after the Vt-swap round, at the same endpoint
(``core.dispatch.disp_src_tag[63]$_SDFF_PP0_/SI``, a scan path that the round did not touch). The capture clock
arrives 0.23 ps later because the load of ``clknet_0_core.dispatch.output_clock`` grew from 11.118 to 11.351 fF at
the fast corner. The clock wires themselves are unchanged: of the 63,406 kept nets only one signal net
(``_021218_``) has other shapes after routing. The extra load is most likely coupling to new wires that were laid
at default spacing beside the clock net, since kept nets were routed under the default rule. By the letter of the
acceptance rule (no worse than the Vt-swap round) the resize round therefore misses on hold by 0.03 ps, and it stays
behind ``ECO_SEQUENCE``.

Open
====

* Sign-off was not run on the resize database, nor its equivalence or frozen check. The slack above is the round's
  own extraction and eco/report.tcl.
* No buffer was inserted, so routing after buffering was not tried at 1.25 ns. The shift-mode hold round, which adds
  buffers, was not run again.
* The trials used ``ECO_SETUP_MARGIN=20``; the Makefile's rounds use 10.
* The retry after a DRT-1231 was tested only with a stand-in routing script. No DRT-1231 occurred in the three
  trials, and no run showed whether the cut-pin rule or the run rule alone prevents it.
* The written database loses the taper marks (RULE entries) of the 64 kept clock nets, whose shapes are unchanged.
  New wires may lie at default spacing beside a clock net.
* The waiting ECO session holds 2.6 GB while the router runs, so the round's process group peaked at 25.2 GB.
* The router's own check on the unchanged final 770 MHz database (``drt::check_drc`` in 36 tiles) reports 678
  markers, which the router had counted as 0 when it finished. We did not find out why.

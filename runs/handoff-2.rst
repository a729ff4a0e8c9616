handoff-2: hand-off views and power models of both release-1 bins
==================================================================

``make handoff`` and ``make check-handoff`` ran on the release-1 build at commit 25369eb, after its ``make signoff``
(the checkout's only local change was runs/signoff.csv, written by that run's ``--record``). The views of each bin
are in ``build/handoff/base`` and ``build/handoff/eco800``, with a MANIFEST that names the source and checksum of each
file. They are build products and are not committed.

Changes since handoff-1
-----------------------

* Each mode gets its own SDC, the committed constraints read on the final layout with the final SPEF at both
  corners. The final layout's ``6_final.sdc`` is no longer used, because its reference registers were chosen at
  clock tree synthesis on placement parasitics.
* ``write_timing_model`` sets the derates aside: models written with and without ``set_timing_derate`` came out
  byte-identical. Each port's OCV is now measured with and without the derates and added to its arcs, and each mode
  and corner has a late model (read with ``-max``) and an early one (``-min``). Before, each clock-to-output arc
  held only the latest path, and hold through the model was optimistic by up to 197 ps at ``dec_ready``.
* The platform's clock-gate views pass an edge only when ``(ENA) + (!ENA * SE)``, so in shift mode the clock stopped
  at gates whose enable is held, and the registers behind them were untimed. The hand-off sessions read run-time
  copies without that condition, as sign-off does. The flow's own shift-mode reports still read the stock views.
* The power model of each bin is written from sign-off's power and IR-drop run (``scripts/power_model.py``).

The 15 ps of handoff-1
----------------------

Handoff-1's session read +33.1 ps of setup where sign-off read +18.3 ps on the closure-1 layout. Its +33.1 ps was
a register-to-register path; on sign-off's worst path (``rob_flush_group[0]`` to ``core.recovery.flush_checkpoint``)
that session read +35.84 ps. Putting back the BUFx4 driver on the data input took 10.58 ps, the driver on the clock
port 3.42 ps, and sign-off's own reference register at SS (320.48 ps against the old SDC's 316.94 ps) 3.55 ps, which
gives sign-off's +18.28 ps. The two extractions were identical apart from the date line. The views are still written
without driving cells, so that the top counts its own drivers once.

Model check
-----------

``make check-handoff`` times the block through each model with the SDC's budgets and compares the port slacks with
sign-off's (tolerance 15 ps, set from the closure-1 and eco800-1 layouts). Both bins passed in both modes at both
corners::

    check_liberty_model: PASS: the models agree with sign-off within 15 ps at every compared port

.. list-table::
   :header-rows: 1

   * - Bin
     - Worst port difference
     - Worst group difference
   * - 770 MHz base
     - 8.6 ps (``disp_group[5]``, func slow setup)
     - 8.3 ps (AXI outputs, func slow setup)
   * - 800 MHz revision
     - 8.6 ps (same port)
     - 8.3 ps (same group)

At the fast corner the scan inputs' hold reads -0.6 ps through the model against +2.8 ps in sign-off, so a top that
reads the early model sees a small hold miss there that the block does not have. ``make check-handoff-selftest``
shifts one arc of ``disp_valid`` by 50 ps and must fail; on the release-1 base it did::

      func slow setup disp_valid: model 405.2 ps, sign-off 448.6 ps
    check_liberty_model: FAIL: 1 port slacks differ from sign-off's by more than 15 ps

Power models
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 770 MHz base
     - 800 MHz revision
   * - Total (mW)
     - 104.0
     - 106.6
   * - Clock / sequential / combinational (mW)
     - 4.5 / 5.0 / 10.2
     - 4.6 / 5.2 / 10.6
   * - SRAMs, Liberty views + allowance (mW)
     - 49.9 + 34.5
     - 51.6 + 34.5
   * - Current per rail (mA)
     - 148.6
     - 152.3
   * - Largest VDD bump (mA)
     - 37.0 at (126.6, 27.2) um
     - 37.9
   * - Largest VSS bump (mA)
     - 35.2 at (152.5, 52.2) um
     - 36.0

Not checked: the views were not run through a top-level timing run, and the abstract LEF was not compared with the
GDS. The models keep the clock-tree and reset arcs nominal and lump each port net into one pin capacitance.

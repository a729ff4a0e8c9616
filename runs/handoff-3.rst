handoff-3: hold at the scan inputs through the fast early model
================================================================

Run handoff-2 left one figure unexplained. At the fast corner the early Liberty model of the 770 MHz base reads
-0.6 ps of hold at ``scan_in[5]``, where sign-off reads +2.8 ps. We traced the 3.3 ps on the release-1 base (the
views and sign-off output of run handoff-2, commit 25369eb), in shift mode, on the path that sign-off reports::

    Startpoint: scan_in[5] (input port clocked by clk_core)
    Endpoint: core.rename.rename_snapshot_map[33]$_DFF_P_
      15.7342    0.0276    0.0242    0.0242 ^ clk_core (in)
                                        0.0028   slack (MET)

Each step below changes one thing and times the path again in an OpenROAD session. The layout sessions read the
final layout with its SPEF at the fast corner alone (identical to sign-off's extraction apart from the date line).
The model sessions read the early and late models as ``make check-handoff`` does. The sessions are scratch
scripts in the build folder and are not committed.

.. list-table::
   :header-rows: 1

   * - Step
     - Session
     - Hold slack (ps)
     - Change (ps)
   * - Shift constraints as sign-off reads them, BUFx4 on every input
     - layout
     - +2.77
     - n/a
   * - Reference register replaced by its early arrival (166.92 ps), the check's SDC
     - layout
     - +2.77
     - 0.00
   * - Driver on ``clk_core`` removed
     - layout
     - +12.52
     - +9.75
   * - Driver on ``scan_in[5]`` removed, so both ports are ideal as the model is written
     - layout
     - +10.42
     - -2.09
   * - Early model, both ports ideal
     - model
     - +10.42
     - 0.00
   * - BUFx4 on ``scan_in[5]``
     - model
     - +10.99
     - +0.57 (layout +2.09)
   * - BUFx4 on ``clk_core``, the check as it runs
     - model
     - -0.56
     - -11.55 (layout -9.75)

The last step is the check's own figure, and its report shows the whole clock side as the driver's delay and one
scalar arc::

      15.7342   25.7524   11.5503   11.5503 ^ clk_core (in)
                          148.4982  168.0485   library hold time
                                     -0.5606   slack (VIOLATED)

With both ports ideal the model and the layout agree, so the arc values, the OCV that ``handoff_liberty.py`` adds
and the clock-tree arcs kept nominal contribute nothing. Without the derates the ideal layout reads +20.78 ps. The
shift views at the fast corner, written again with the unchanged writer, came out byte-identical to the release-1
ones, and their hold arc at ``scan_in[5]`` (fall) is 138.14 ps from ``write_timing_model`` plus 10.36 ps of OCV,
exactly the derates' share. The reference register costs nothing either, and CRPR is 0 in sign-off's report, in
the layout sessions and in the model. The whole difference lies at the two drivers:

* ``scan_in[5]``: the model adds only the driver's delay into the lumped 0.77 fF (0.57 ps). In the block the
  driver's slew also slows the hold buffer behind the port (``hold11312``, 8.44 ps with an ideal port and 9.97 ps
  driven). The model's check arcs are single values and cannot see it: 1.53 ps.
* ``clk_core``: the model adds the driver's delay into the lumped 15.73 fF (11.55 ps). In the block the driver
  works into 12.95 fF of port wire with its resistance and moves the root buffer's output from 39.62 to 49.25 ps
  (9.75 ps at the register): 1.80 ps.

Two side trials with ideal drivers and a ramp at the port confirm the slew part. A 6.42 ps ramp at ``scan_in[5]``
(the slew that the check's driver gives) adds 1.68 ps of hold. A 25.75 ps ramp at ``clk_core`` takes 3.08 ps,
so writing the clock port at that slew would have doubled the clock part rather than removed it. At the slow
corner the same steps give -3.11 ps at the data input and +3.00 ps at the clock port, which is why the scan
inputs agree there (+13.60 ps against +13.71 ps).

Every input of the shift mode was then compared in the same four sessions, as the worst setup and hold slack from
each port:

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports ideal, largest model - layout
     - Driven, hold (model - layout)
     - Driven, setup (model - layout)
   * - fast
     - 0.004 ps
     - -4.02 (``rob_flush_group[0]``) to +2.55 (``wb_pred_tag[17]``)
     - -1.84 to +4.48
   * - slow
     - 0.010 ps
     - -1.76 (``wb_pred_tag[21]``) to +7.95 (``wb_pred_tag[17]``)
     - -7.16 to +3.75

The driven layout figures equal sign-off's where both exist (``scan_in[5]`` fast +2.766 ps, ``wb_pred_tag[21]``
slow hold +102.76 ps).

Cause and outcome
-----------------

The 3.3 ps is not a fault of ``handoff_views.tcl`` or ``handoff_liberty.py``. ``write_timing_model`` writes its
check arcs as single values, and a top times a driver into a Liberty pin's lumped capacitance with no effect of
its slew on the block. The views stay as they are. The drivers must stay out of the models (run handoff-1), and
writing the data inputs at the driver's slew would take out most of the data part at both corners but leave the clock part,
so by the figures above the scan inputs would then read about 3 ps of hold at the slow corner that the block does
not have. The integration notes (section Views handed over) now give the
boundary's figures and ask that a top path at a block input with less than 8 ps of slack through a model be timed
flat.

``make check-handoff-base`` was run again on the same views into a work folder of its own, and passed with the
figures of run handoff-2 (scan inputs, fast hold: sign-off 2.8 ps, model -0.6 ps). ``make
check-handoff-selftest`` still fails the arc of ``disp_valid`` shifted by 50 ps::

      func slow setup disp_valid: model 405.2 ps, sign-off 448.6 ps
    check_liberty_model: FAIL: 1 port slacks differ from sign-off's by more than 15 ps

Not checked: the functional mode port by port (the check's hold rows are identical in both modes), the outputs,
the 800 MHz revision, and a real top driving ``clk_core`` from its own tree. ``scan_en`` is held by case analysis
in both modes, so neither sign-off nor the models time it.

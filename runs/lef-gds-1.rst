lef-gds-1: abstract LEF of both release-1 bins against their GDS
================================================================

The abstract LEF from ``write_abstract_lef`` had not been compared with the GDS that it stands for. We compared the
two with ``make check-lef-gds`` (``scripts/check_lef_gds.py``) on the views that run handoff-2 wrote from the
release-1 build, in ``build/handoff/base`` and ``build/handoff/eco800``. Their checksums matched each folder's
MANIFEST before the run. The two LEFs are byte-identical, as expected, because the ECO round moves no pin.

What is compared
----------------

The check reads the LEF itself and the GDS with KLayout. GDS layer numbers come from the lefdef layer map of the
platform's KLayout technology file, because that map wrote the GDS: metal ``Mn`` is drawn on n0/0, its pin shapes
on n0/251 and its labels on n0/2 (M1 on 19), and the die area on 235/0.

* The outline: SIZE and ORIGIN (none is written, so 0 0) must give the one rectangle on the die area layer of the
  top cell ``narva_prn``, and the top cell's bounding box, instances included, must lie inside it. The top cell has
  no shape on the BOUNDARY layer (100/0).
* Every RECT of every pin, supply pins included, must equal an unused pin shape on the same layer of the top cell.
  Every label with the pin's name must lie inside one of those shapes, and the pin must have at least one.
* Every pin shape and every label in the top cell must belong to a LEF pin.
* Any LEF statement that the check does not read (a POLYGON or VIA in a port, a FOREIGN offset, an unknown macro
  statement), a missing file, a file that is not GDSII or a missing top cell fails the check.

The tolerance is half a LEF coordinate step (0.0005 um, 2 GDS units at 0.00025 um), which is the most by which
a layout edge can differ from its rounded LEF figure. Every coordinate on both bins matched exactly.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF pins
     - LEF RECTs
     - GDS pin shapes
     - GDS labels
   * - M4 (west)
     - 128
     - 128
     - 128
     - 128
   * - M5 (234 north, 543 south)
     - 777
     - 777
     - 777
     - 777
   * - M6 (east)
     - 74
     - 74
     - 74
     - 74
   * - M9 (VDD, VSS)
     - 2
     - 57 (38 and 19 stripes)
     - 57
     - 2
   * - Total
     - 981
     - 1036
     - 1036
     - 981

The counts are the same for both bins. Both passed::

    check_lef_gds: PASS: build/handoff/base: narva_prn 169.884 x 130.68 um at ORIGIN 0 0 by default equals DIEAREA 235/0, 979 signal pins and VDD and VSS have 1036 RECTs equal to 1036 GDS pin shapes, 981 labels inside, largest difference 0 of 2 GDS units (0.0005 um)
    check_lef_gds: PASS: build/handoff/eco800: narva_prn 169.884 x 130.68 um at ORIGIN 0 0 by default equals DIEAREA 235/0, 979 signal pins and VDD and VSS have 1036 RECTs equal to 1036 GDS pin shapes, 981 labels inside, largest difference 0 of 2 GDS units (0.0005 um)

The GDS pin shapes also carry the DEF net name as property 1. The check does not compare it, because it is the
net's name and not the port's: the eight ``scan_out`` ports are driven by nets ``scan_out_net_0`` to
``scan_out_net_7``, named when the chains were stitched.

Selftest
--------

``make check-lef-gds-selftest`` writes a copy of the base LEF with the pin ``disp_valid`` moved 0.5 um east along
the south edge (``tests/cases/moved_lef_pin.py``) and requires the check to fail on it. It did::

    moved_lef_pin: disp_valid: RECT  78.528 0 78.552 0.192 ; -> RECT  79.028 0 79.052 0.192 ;
    check_lef_gds: FAIL: 3 mismatches (build/selftest/lef-gds/moved.lef against build/handoff/base/narva_prn.gds)
      pin disp_valid: LEF M5 RECT 79.028 0 79.052 0.192 has no GDS pin shape on 50/251
      pin disp_valid: GDS label on M5 at 78.54 0.096 is inside none of the pin's shapes
      GDS pin shape on M5 at 78.528 0 78.552 0.192 has no LEF RECT

Outside the selftest, the check also failed as it should on copies with the pin moved by one LEF step
(0.001 um), a VDD stripe moved, a pin left out, SIZE changed, an ORIGIN of 0 1, a POLYGON in a port, a truncated
LEF, a renamed macro, and a GDS with a stray label and pin shape or without its die area. A move of half a step
(0.0005 um) passed, as the tolerance allows.

Not checked
-----------

* The OBS section. It covers the whole outline on M1 to M9 and the Vt layers, and the GDS has no layer for it.
* DIRECTION and USE, which the GDS does not carry.
* Pin shapes and labels below the top cell, and on layers that the layer map does not name. The top cell holds one
  other shape, a 12 x 12 um rectangle on 31/0 at the sensor keep-out, which is not a pin.
* Whether the pin shapes connect to the routing under them. Sign-off's LVS covers that.

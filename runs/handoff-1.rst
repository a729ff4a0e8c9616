handoff-1: hand-off views of both bins
======================================

``make handoff`` wrote the views of the closure-1 base and of the eco800-1 revision into ``build/handoff/base``
and ``build/handoff/eco800``: GDS, abstract LEF, netlist, SPEF, the functional SDC of the final layout, and one
Liberty timing model for each corner, each corner in an OpenROAD session of its own so that the fast model cannot
take the slow corner's delays. The views are build products and are not committed.

The first run read the source SDC, as the flow does before clock tree synthesis. The port budgets there are placed
against a reference register by the sign-off SDC helper when the file is read, and in the hand-off session the
clocks are still ideal at that point. The session's own report showed it::

    base, slow:  worst slack max 12.89   worst slack min -240.90
    base, fast:  worst slack max 251.53  worst slack min -157.51

The worst hold path ran from ``scan_in[6]`` to a scan flop whose clock arrives 308 ps late, with the input delay
taken at clock time 0. The input setup and hold values of the Liberty model moved with it (for ``scan_en``,
-42.9 ps against ``clk_axi`` before, 184.5 ps against ``clk_core`` after). The hand-off session now reads the
final layout's SDC, in which each budget names its reference register, with the driving cells dropped as before::

    base, slow:    worst slack max 33.12   worst slack min 9.94
    base, fast:    worst slack max 204.71  worst slack min 4.56
    eco800, slow:  worst slack max 18.98   worst slack min 10.50
    eco800, fast:  worst slack max 185.17  worst slack min 4.88

These are the hand-off session's figures on the flow's own SPEF. Sign-off times the layout with its own
extraction and reads +18.3 ps and +13.3 ps of setup; the difference was not traced. The Liberty models were not compared arc by arc with sign-off timing, and the shift-mode
SDC is not among the views yet.

==========================================
trial-flush: where the flush is checked
==========================================

Before the first commit of the core, a trial placement decided that the flush is registered before it is checked.
It was made with a scratch script outside the project flow (ASAP7 SS, LVT only, plain flops, ideal clock, 5% derate,
39 ps uncertainty, the specification's port budgets, a 165 x 125 um floorplan with pins on their edges, then
``repair_design`` and ``repair_timing``). It cannot be rebuilt from this repository, and its figures are only a guide.

With the flush checked and the pipeline squashed in the flush cycle itself, the worst path at 1.25 ns was -527 ps.
The ``rob_flush_*`` pins arrive at 55% of the period. The group-in-flight and checkpoint lookups took about 470 ps,
and the squash then had to reach about 540 output flops across the dispatch band.

The fix registers the flush pins (and two lookup bits) in the flush cycle and checks, squashes and starts recovery
from flops in the next cycle. The same trial then gave -6.2 ps at 1.25 ns, on the free-list window refill loop.

The cost is one more cycle in which a delivered group must be dropped downstream (the interface specification,
section on flushes). A review of this change found eight possible faults. Directed tests on the RTL showed that none
of the six logic faults occurs, and the two document faults were fixed (the design review table, rows F1 to F8).
